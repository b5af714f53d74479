# Layout picture
import os
import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
image = os.environ["PICTURE_PNG"]

# Read the placed design with cell outlines
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
layout = db.Layout()
layout.read(def_file, options)

# Drop the labels, which hide the cells at this scale
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index)
        texts = [shape for shape in shapes.each(db.Shapes.STexts)]
        for shape in texts:
            shapes.erase(shape)

# Outline the macros and partitions in the top cell
top = layout.top_cell()
block_layer = layout.layer(db.LayerInfo("BLOCK"))
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() > 50000 and box.height() > 50000:
        top.shapes(block_layer).insert(box)

# Draw outlines, blockages and the upper supply layers
view = lay.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colors = {"BLOCK": 0x404040, "OUTLINE": 0x3070c0, "PLACEMENT_BLK": 0xc08030, "Metal5": 0x60b060, "TopMetal1": 0xc04040,
          "TopMetal2": 0x9040c0}
target = view.active_cellview().layout()
for layer_index in target.layer_indexes():
    info = target.get_info(layer_index)
    name = info.name.split(".")[0] if info.name else ""
    if name not in colors:
        continue
    node = lay.LayerProperties()
    node.source_layer_index = layer_index
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = {"OUTLINE": 1, "PLACEMENT_BLK": 1, "BLOCK": 9}.get(name, 5)
    node.width = 3 if name == "BLOCK" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(image, 1600, 1600)
print("picture: wrote", image)
