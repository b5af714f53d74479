# Layout stream and picture
import os
import sys
import klayout.db as db
import klayout.lay as lay

def_file = os.environ["STREAM_DEF"]
lef_files = os.environ["STREAM_LEFS"].split()
gds_files = os.environ["STREAM_GDS"].split()
top_name = os.environ["STREAM_TOP"]
output = os.environ["STREAM_OUT"]
image = os.environ["STREAM_PNG"]

# Read the routed design with the kit's layer map
# LEF paths are given whole, because klayout reads relative ones from the
# DEF's folder and then streams without the vias.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["STREAM_MAP"]
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
print("stream: read", def_file)

# Merge one GDS library into the layout
# An abstract that the DEF left empty takes the library's cell, and a cell
# that an earlier library filled is shared, so that a hardened block's
# standard cells and SRAMs are not drawn twice. A cell that the DEF itself
# drew, such as a via, keeps its own shapes, and a library cell of the same
# name is renamed.
def merge(library, tag):
    targets = {}
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and cell.name in filled:
            targets[cell.cell_index()] = (target, False)
        elif target is not None and target.is_empty():
            targets[cell.cell_index()] = (target, True)
        else:
            name = cell.name if target is None else cell.name + "_" + tag
            targets[cell.cell_index()] = (layout.create_cell(name), True)
    for cell in library.each_cell():
        target, fill = targets[cell.cell_index()]
        if not fill:
            continue
        for index in library.layer_indexes():
            target.shapes(layout.layer(library.get_info(index))).insert(cell.shapes(index))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = targets[inst.cell_index][0].cell_index()
            target.insert(array)
        filled.add(target.name)


# Replace the cells' abstracts with their layouts
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
supplied = set()
filled = set()
for gds in gds_files:
    library = db.Layout()
    library.read(gds)
    if abs(library.dbu - layout.dbu) > 1e-9:
        print("stream:", gds, "has a database unit of", library.dbu, "against", layout.dbu)
        sys.exit(1)
    supplied.update(cell.name for cell in library.each_cell())
    merge(library, os.path.splitext(os.path.basename(gds))[0])
    print("stream: merged", gds)

# Keep the design's own tree and fail on a cell that no GDS file supplies
# The SRAM libraries hold a few empty cells of their own, which pass.
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in supplied]
if empty:
    print("stream: cells without layout:", " ".join(sorted(empty)))
    sys.exit(1)
# The stream carries no write dates, so that the same layout gives the same
# file and a rerun of this stage does not make the levels above it run again.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(output, save_options)
print("stream: wrote", output)

# Draw the routed layout with the kit's layer colours
view = lay.LayoutView()
view.load_layout(output, True)
view.load_layer_props(os.environ["STREAM_LAYERS"])
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(image, 1600, 1200)
print("stream: wrote", image)
