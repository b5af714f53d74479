#!/usr/bin/env python3
# Hand-off view checks
import argparse
import csv
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import tempfile

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CHECKS = ("manifest", "layout", "pins", "arcs")
KIT_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"

# Largest slack difference between a port path and its arc, in ps
# The view is OpenSTA's own table of the same timing, so the arcs differ
# from the netlist's paths only by interpolation in the output load, at most
# 2 ps on the partition. 20 ps is far below the setup uncertainty of 260 ps
# and below the hold uncertainty of 50 ps.
TOLERANCE_PS = 20.0


def say(text):
    print(f"check_views: {text}", flush=True)


class Unusable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unusable(f"cannot read {path}: {error}")


def expected_files(level):
    files = [(f"{level}.gds", "layout", ""), (f"{level}.lef", "physical", ""),
             (f"{level}.v", "netlist", ""), (f"{level}_pg.v", "netlist", "supplies")]
    for corner in CORNERS:
        files += [(f"{level}_{corner}.lib", "timing", corner), (f"{level}_{corner}.spef", "parasitics", corner)]
    files += [(f"{level}_{mode}.sdc", "constraints", mode) for mode in MODES]
    files.append((f"{level}_views.sdc", "constraints", "func"))
    return files


# Manifest
def check_manifest(level, folder):
    path = folder / "manifest.csv"
    header = ["file", "level", "kind", "corner_or_mode", "sha256", "commit", "tree", "run"]
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != header:
        raise Unusable(f"{path}: unparsed header {rows[:1]}")
    listed = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Unusable(f"{path}:{number}: unparsed row {row}")
        entry = dict(zip(header, row))
        if (entry["level"] != level or not re.fullmatch(r"[0-9a-f]{64}", entry["sha256"])
                or not re.fullmatch(r"[0-9a-f]{40}", entry["commit"]) or entry["tree"] not in ("clean", "dirty")
                or not entry["run"].strip()):
            raise Unusable(f"{path}:{number}: unparsed row {row}")
        listed[entry["file"]] = entry
    problems = []
    for name, kind, condition in expected_files(level):
        if name not in listed:
            problems.append(f"{name} is not listed")
            continue
        entry = listed.pop(name)
        if (entry["kind"], entry["corner_or_mode"]) != (kind, condition):
            problems.append(f"{name} is listed as {entry['kind']} {entry['corner_or_mode']!r}, not {kind} {condition!r}")
        digest = hashlib.sha256()
        with open(folder / name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != entry["sha256"]:
            problems.append(f"{name} differs from the manifest's checksum")
    problems += [f"{name} is listed but is no view" for name in listed]
    commits = {entry["commit"] + " " + entry["tree"] for entry in
               (dict(zip(header, row)) for row in rows[1:])}
    say(f"manifest: {len(rows) - 1} files from commit {', '.join(sorted(commits))}")
    return problems


# LEF abstract
def parse_lef(path, level):
    tokens = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens += [(token, number) for token in re.findall(r'"[^"]*"|;|[^\s;]+', line)]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unusable(f"{path}: ends early")
        position += 1
        return tokens[position - 1][0]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def unparsed(word):
        raise Unusable(f"{path}:{tokens[position - 1][1]}: unparsed '{word}'")

    def number(word):
        try:
            return float(word)
        except ValueError:
            unparsed(word)

    def shapes():
        found = []
        layer = None
        while (word := take()) != "END":
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                values = statement()
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    unparsed("RECT " + " ".join(values))
                x1, y1, x2, y2 = (number(value) for value in values)
                found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                unparsed(word)
        return found

    macro = None
    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while take() != "END":
                statement()
            take()
        elif word == "MACRO":
            name = take()
            body = {"size": None, "pins": {}, "obstructions": []}
            while (word := take()) != "END":
                if word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    values = statement()
                    if word in ("FOREIGN", "ORIGIN") and [number(value) for value in values[-2:]] != [0.0, 0.0]:
                        unparsed(f"{word} {' '.join(values)}")
                elif word == "SIZE":
                    values = statement()
                    if len(values) != 3 or values[1] != "BY":
                        unparsed("SIZE")
                    body["size"] = (number(values[0]), number(values[2]))
                elif word == "PIN":
                    pin = take()
                    entry = body["pins"].setdefault(pin, {"direction": None, "use": "SIGNAL", "rects": []})
                    while (word := take()) != "END":
                        if word == "DIRECTION":
                            entry["direction"] = statement()[0]
                        elif word == "USE":
                            entry["use"] = statement()[0]
                        elif word == "PORT":
                            entry["rects"] += shapes()
                        elif word in ("SHAPE",) or word.startswith("ANTENNA"):
                            statement()
                        else:
                            unparsed(word)
                    if take() != pin:
                        unparsed(pin)
                elif word == "OBS":
                    body["obstructions"] += shapes()
                else:
                    unparsed(word)
            if take() != name:
                unparsed(name)
            if name == level:
                macro = body
        elif word == "END":
            if take() != "LIBRARY":
                unparsed("END")
        else:
            unparsed(word)
    if macro is None:
        raise Unusable(f"{path} has no MACRO {level}")
    if macro["size"] is None:
        raise Unusable(f"{path}: {level} has no SIZE")
    for pin, entry in macro["pins"].items():
        if entry["direction"] is None or not entry["rects"]:
            raise Unusable(f"{path}: pin {pin} has no direction or no shape")
    return macro


# GDS layers of the kit's map: drawn metal, pin shapes and pin labels
def kit_layers():
    if not os.environ.get("PDK_ROOT"):
        raise Unusable("PDK_ROOT is not set")
    path = pathlib.Path(os.environ["PDK_ROOT"]) / KIT_MAP
    layers = {}
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) != 4:
            continue
        name, purposes, layer, datatype = words
        numbers = (int(layer), int(datatype))
        if name == "NAME" and purposes.endswith("/PIN"):
            layers.setdefault(purposes[:-4], {})["label"] = numbers
        elif purposes.split(",")[0] == "NET":
            layers.setdefault(name, {})["drawn"] = numbers
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = numbers
        elif purposes == "FILL":
            layers.setdefault(name, {})["fill"] = numbers
    metals = {name: entry for name, entry in layers.items() if {"drawn", "pin", "label"} <= entry.keys()}
    if not metals:
        raise Unusable(f"{path}: no metal layer with pins and labels")
    return metals


def check_layout(level, folder):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unusable(f"klayout's Python module not found ({error}); run with $PYTHON_EXE")
    macro = parse_lef(folder / f"{level}.lef", level)
    metals = kit_layers()
    layout = db.Layout()
    try:
        layout.read(str(folder / f"{level}.gds"))
    except RuntimeError as error:
        raise Unusable(f"cannot read {folder / f'{level}.gds'}: {error}")
    top = layout.cell(level)
    if top is None:
        raise Unusable(f"{level}.gds has no cell {level}")
    say(f"layout: {level}.gds read, {layout.cells()} cells; {level}.lef has {len(macro['pins'])} pins")

    def dbu(value):
        return round(value / layout.dbu)

    def box(rect):
        return db.Box(*(dbu(value) for value in rect))

    def index(layer, purpose):
        return layout.find_layer(*metals[layer][purpose]) if purpose in metals[layer] else None

    problems = []
    for layer, _ in macro["obstructions"] + [shape for pin in macro["pins"].values() for shape in pin["rects"]]:
        if layer not in metals:
            raise Unusable(f"{level}.lef: layer {layer} is no metal of the kit's map")

    # Compare the outline
    width, height = macro["size"]
    outline = db.Box(0, 0, dbu(width), dbu(height))
    if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
        problems.append(f"GDS extent {top.bbox().to_dtype(layout.dbu)} leaves the LEF outline {width} by {height}")

    # Collect the GDS pin shapes and labels of the level itself
    gds_pins = {}
    labels = {}
    for layer in metals:
        pin_index = index(layer, "pin")
        if pin_index is not None:
            gds_pins[layer] = [shape.box for shape in top.shapes(pin_index).each() if shape.is_box()]
            others = [shape for shape in top.shapes(pin_index).each() if not shape.is_box() and not shape.is_text()]
            if others:
                problems.append(f"{len(others)} pin shapes on {layer} are not rectangles")
        label_index = index(layer, "label")
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))

    # Match every LEF pin with a GDS pin shape and its label
    for pin, entry in sorted(macro["pins"].items()):
        if not any(box(rect) in gds_pins.get(layer, []) for layer, rect in entry["rects"]):
            layer, rect = entry["rects"][0]
            problems.append(f"pin {pin}: no GDS pin shape equals its LEF shape {' '.join(f'{value:g}' for value in rect)} on {layer}")
        if not any(box(rect).contains(point) for layer, rect in entry["rects"]
                   for label_layer, point in labels.get(pin, []) if label_layer == layer):
            problems.append(f"pin {pin}: no GDS label '{pin}' inside its LEF shapes")

    # Match every GDS label and pin shape with a LEF pin
    for name, found in sorted(labels.items()):
        entry = macro["pins"].get(name)
        for layer, point in found:
            if entry is None:
                problems.append(f"GDS label '{name}' on {layer} at {point.to_dtype(layout.dbu)} has no LEF pin")
            elif not any(layer == rect_layer and box(rect).contains(point) for rect_layer, rect in entry["rects"]):
                problems.append(f"GDS label '{name}' on {layer} at {point.to_dtype(layout.dbu)} lies outside the LEF pin")
    lef_boxes = {(layer, box(rect)) for entry in macro["pins"].values() for layer, rect in entry["rects"]}
    for layer, boxes in sorted(gds_pins.items()):
        for shape in boxes:
            if (layer, shape) not in lef_boxes:
                problems.append(f"GDS pin shape {shape.to_dtype(layout.dbu)} on {layer} is no LEF pin shape")

    # Cover every shape of the layout with obstructions and pins, layer by layer
    # Only the shapes that reach beyond the cover are flattened, because a
    # boolean over every shape of a level takes minutes a layer.
    for layer in metals:
        indexes = [index(layer, purpose) for purpose in ("drawn", "pin", "fill")]
        indexes = [layer_index for layer_index in indexes if layer_index is not None]
        extent = db.Box()
        for layer_index in indexes:
            extent += top.bbox(layer_index)
        cover = db.Region()
        for rect_layer, rect in macro["obstructions"]:
            if rect_layer == layer:
                cover.insert(box(rect))
        obstructed = not cover.is_empty()
        for entry in macro["pins"].values():
            for rect_layer, rect in entry["rects"]:
                if rect_layer == layer:
                    cover.insert(box(rect))
        if extent.empty():
            if obstructed:
                problems.append(f"{layer} is obstructed in the LEF but holds no shape in the GDS")
            continue
        beyond = (db.Region(extent) - cover).decompose_trapezoids_to_region()
        candidates = db.Region()
        for polygon in beyond.each():
            for layer_index in indexes:
                candidates.insert(top.begin_shapes_rec_overlapping(layer_index, polygon.bbox()))
        outside = candidates - cover
        if not outside.is_empty():
            sample = outside.bbox().to_dtype(layout.dbu)
            problems.append(f"{layer}: {outside.count()} pieces of GDS metal lie outside the LEF's obstructions and pins, within {sample}")
        else:
            say(f"layout: {layer} covered, {candidates.count()} shapes near the edge of the cover")
    say(f"layout: {sum(len(found) for found in labels.values())} GDS labels and "
        f"{sum(len(boxes) for boxes in gds_pins.values())} pin shapes compared")
    return problems


# Liberty
def parse_liberty(path):
    text = read_text(path).replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for token in re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', line):
            tokens.append((token, number))
        tokens.append(("\n", number))
    position = 0

    def unparsed(where):
        raise Unusable(f"{path}:{tokens[min(where, len(tokens) - 1)][1]}: unparsed Liberty")

    def word(token):
        return token.strip('"')

    def group(end):
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while True:
            if position >= len(tokens):
                if end:
                    unparsed(position)
                return body
            token = tokens[position][0]
            if token in ("\n", ";"):
                position += 1
                continue
            if token == "}":
                if not end:
                    unparsed(position)
                position += 1
                return body
            if token in "(){}:,":
                unparsed(position)
            name = token
            position += 1
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                values = []
                while position < len(tokens) and tokens[position][0] not in (";", "\n", "}"):
                    values.append(word(tokens[position][0]))
                    position += 1
                if not values:
                    unparsed(position)
                body["attributes"][name] = " ".join(values)
            elif position < len(tokens) and tokens[position][0] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] not in (",", "\n"):
                        arguments.append(word(tokens[position][0]))
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position][0] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = group(True)
                    child["type"] = name
                    child["arguments"] = arguments
                    body["groups"].append(child)
            else:
                unparsed(position)

    top = group(False)
    libraries = [child for child in top["groups"] if child["type"] == "library"]
    if len(libraries) != 1:
        raise Unusable(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def liberty_ports(path, level):
    library = parse_liberty(path)
    cells = [child for child in library["groups"] if child["type"] == "cell" and child["arguments"] == [level]]
    if len(cells) != 1:
        raise Unusable(f"{path} has no cell {level}")
    types = {}
    for child in library["groups"]:
        if child["type"] == "type":
            try:
                types[child["arguments"][0]] = (int(child["attributes"]["bit_from"]), int(child["attributes"]["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise Unusable(f"{path}: type {child['arguments']} has no bit range")
    ports = {}
    for child in cells[0]["groups"]:
        if child["type"] not in ("pin", "bus", "pg_pin"):
            continue
        name = child["arguments"][0]
        if child["type"] == "pg_pin":
            continue
        direction = child["attributes"].get("direction")
        if direction is None:
            raise Unusable(f"{path}: pin {name} has no direction")
        bits = None
        if child["type"] == "bus":
            bus_type = child["attributes"].get("bus_type")
            if bus_type not in types:
                raise Unusable(f"{path}: bus {name} has no known bus_type")
            bits = types[bus_type]
        ports[name] = (direction, bits)
    return ports


# Verilog module ports
def netlist_ports(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    header = re.search(rf"\bmodule\s+{level}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if header is None:
        raise Unusable(f"{path} has no module {level}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(-?\d+):(-?\d+)\]\s*)?([^;]+);",
                             header.group(2), flags=re.M):
        direction, msb, lsb, declared = match.groups()
        for name in declared.split(","):
            ports[name.strip()] = (direction, None if msb is None else (int(msb), int(lsb)))
    if sorted(ports) != sorted(names):
        raise Unusable(f"{path}: the ports of {level} and their declarations differ: "
                       f"{sorted(set(ports) ^ set(names))[:5]}")
    return ports


def describe(port):
    direction, width = port
    return direction if width is None else f"{direction} [{width[0]}:{width[1]}]"


def bits(ports):
    found = {}
    for name, (direction, width) in ports.items():
        if width is None:
            found[name] = direction
        else:
            step = 1 if width[1] >= width[0] else -1
            for index in range(width[0], width[1] + step, step):
                found[f"{name}[{index}]"] = direction
    return found


def check_pins(level, folder):
    problems = []
    netlist = netlist_ports(folder / f"{level}.v", level)
    supplied = netlist_ports(folder / f"{level}_pg.v", level)
    macro = parse_lef(folder / f"{level}.lef", level)
    signals = {pin: entry["direction"].lower() for pin, entry in macro["pins"].items()
               if entry["use"] not in ("POWER", "GROUND")}
    supplies = {pin for pin, entry in macro["pins"].items() if entry["use"] in ("POWER", "GROUND")}
    say(f"pins: {level}.v has {len(netlist)} ports, {len(bits(netlist))} bits")

    # Compare each timing view with the netlist
    # write_timing_model gives the supplies as plain pins, which are passed.
    for corner in CORNERS:
        view = liberty_ports(folder / f"{level}_{corner}.lib", level)
        for name in sorted(set(netlist) | set(view)):
            if name not in view:
                problems.append(f"{level}_{corner}.lib lacks port {name}")
            elif name in supplies and name not in netlist:
                continue
            elif name not in netlist:
                problems.append(f"{level}_{corner}.lib has pin {name}, which the netlist lacks")
            elif view[name] != netlist[name]:
                problems.append(f"{level}_{corner}.lib: {name} is {describe(view[name])}, "
                                f"in the netlist {describe(netlist[name])}")
        plain = sorted(supplies & set(view))
        say(f"pins: {level}_{corner}.lib has {len(view)} pins" + (f", supplies {' '.join(plain)} among them" if plain else ""))

    # Compare the physical view with both netlists
    expected = bits(netlist)
    for name in sorted(set(expected) | set(signals)):
        if name not in signals:
            problems.append(f"{level}.lef lacks port {name}")
        elif name not in expected:
            problems.append(f"{level}.lef has pin {name}, which the netlist lacks")
        elif signals[name] != expected[name]:
            problems.append(f"{level}.lef: {name} is {signals[name]}, in the netlist {expected[name]}")
    extra = set(supplied) - set(netlist)
    if extra != supplies or set(netlist) - set(supplied) \
            or any(supplied[name] != netlist[name] for name in netlist if name in supplied):
        problems.append(f"{level}_pg.v adds ports {sorted(extra)} to the netlist's, not the LEF's supplies {sorted(supplies)}")
    say(f"pins: {level}.lef has {len(signals)} signal and {len(supplies)} supply pins")
    return problems


# Port timing of the netlist against its timing view
# Both sides get the views' constraints with every port delay set to 0 at the
# clock port. write_timing_model leaves the derates out and counts the input
# driving cells into the setup and hold constraints, so the judged sessions
# drop the derates, and the view's drops the driving cells too. Sessions with
# both kept show what a parent reads, which is printed but not judged.
def port_constraints(path, model, parent):
    kept = []
    dropped = 0
    for line in read_text(path).replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"(set_\w+_delay)\s+-?[0-9.]+(?:[eE][-+]?\d+)?\s+(.*)", line.strip())
            if match is None:
                raise Unusable(f"{path}: unparsed port delay '{line}'")
            rest = re.sub(r"-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\]\s*", "", match.group(2))
            if "-reference_pin" in rest:
                raise Unusable(f"{path}: unparsed reference pin in '{line}'")
            kept.append(f"{match.group(1)} 0.0 {rest}")
        elif words[0] == "set_timing_derate" and not parent:
            dropped += 1
        elif model and (words[0] == "current_design" or re.search(r"\[get_(pins|cells|nets)\b", line)
                        or words[0] == "set_driving_cell" and not parent):
            dropped += 1
        else:
            kept.append(line)
    return "\n".join(kept) + "\n", dropped


# Ports that the constraints give a delay against a clock
def delayed_ports(path):
    found = set()
    for line in read_text(path).replace("\\\n", " ").splitlines():
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = re.search(r"\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$", line)
            if match is None:
                raise Unusable(f"{path}: unparsed port delay '{line}'")
            found.update(match.group(1).strip("{}").split())
    return found


def wrapper(level, ports):
    names = sorted(ports)
    lines = [f"module {level}_model ({', '.join(names)});"]
    for name in names:
        direction, width = ports[name]
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append(f"  {level} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_timing(level, views, corner, session, work, timeout):
    side = session.split("_")[0]
    result = work / f"{session}_{corner}.result"
    log = work / f"{session}_{corner}.log"
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_VIEWS=str(views), CHECK_CORNER=corner, CHECK_SIDE=side,
                       CHECK_SDC=str(work / f"{session}.sdc"), CHECK_RESULT=str(result),
                       CHECK_WRAPPER=str(work / "model.v"))
    say(f"arcs: timing the {session.replace('_', ' in a ')} at {corner}")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["sta", "-threads", "2", "-no_init", "-no_splash", "-exit", "scripts/check_views.tcl"],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unusable(f"the {session} at {corner} timed out after {timeout} s")
    except OSError as error:
        raise Unusable(f"cannot run sta: {error}")
    text = read_text(log)
    if run.returncode != 0 or "check_views: done" not in text:
        errors = [line for line in text.splitlines() if "error" in line.lower()][:3]
        raise Unusable(f"the {session} at {corner} stopped with status {run.returncode}: {' '.join(errors)}")
    timing = {}
    slack = r"(-?\d+\.\d+|none)"
    for line in read_text(result).splitlines():
        match = re.fullmatch(rf"(\S+) (input|output) {slack} {slack}", line)
        if match is None:
            raise Unusable(f"{result}: unparsed line '{line}'")
        name, direction, late, early = match.groups()
        timing[name] = (direction, None if late == "none" else float(late), None if early == "none" else float(early))
    if not timing:
        raise Unusable(f"{result} lists no port")
    return timing


# Slack differences of the view against the netlist, by kind of path
def differences(block, model):
    found = {}
    for name in sorted(set(block) & set(model)):
        direction, late, early = block[name]
        _, model_late, model_early = model[name]
        if direction == "input":
            sides = [("setup", late, model_late), ("hold", early, model_early)]
        else:
            sides = [("clock-to-output", late, model_late), ("output hold", early, model_early)]
        for kind, own, view in sides:
            found.setdefault(kind, []).append((name, own, view))
    return found


def check_arcs(level, views, corners, tolerance, timeout):
    folder = views / level
    problems = []
    ports = netlist_ports(folder / f"{level}.v", level)
    with tempfile.TemporaryDirectory(prefix="check_views.") as scratch:
        work = pathlib.Path(scratch)
        for session, model, parent in (("block", False, False), ("model", True, False),
                                       ("block_parent", False, True), ("model_parent", True, True)):
            text, dropped = port_constraints(folder / f"{level}_views.sdc", model, parent)
            (work / f"{session}.sdc").write_text(text)
            if session == "model":
                say(f"arcs: {dropped} derates, driving cells and inner constraints left out for the view")
        (work / "model.v").write_text(wrapper(level, ports))
        delayed = delayed_ports(folder / f"{level}_views.sdc")
        for corner in corners:
            timing = {session: port_timing(level, views, corner, session, work, timeout)
                      for session in ("block", "model", "block_parent", "model_parent")}
            if sorted(timing["block"]) != sorted(timing["model"]):
                problems.append(f"{corner}: the timed ports differ: {sorted(set(timing['block']) ^ set(timing['model']))[:5]}")
            untimed = [name for name, (_, late, early) in timing["block"].items() if late is None and early is None]
            if untimed:
                say(f"arcs: {corner}: {len(untimed)} ports untimed in the netlist, such as {' '.join(untimed[:4])}")

            # Leave out the ports that only exceptions bound
            # Their arcs count from a clock that the block's own timing does not give them.
            unclocked = sorted(set(timing["block"]) - delayed - set(untimed))
            if unclocked:
                say(f"arcs: {corner}: {len(unclocked)} ports have no port delay and are not judged: {' '.join(unclocked[:8])}")
            for session in timing.values():
                for name in unclocked:
                    session.pop(name, None)

            # Judge the view against the netlist
            for kind, items in sorted(differences(timing["block"], timing["model"]).items()):
                worst = None
                for name, own, view in items:
                    if (own is None) != (view is None):
                        problems.append(f"{corner}: {name} {kind}: the netlist gives {own}, the view {view}")
                        continue
                    if own is None:
                        continue
                    difference = view - own
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, name)
                    if kind != "output hold" and abs(difference) * 1000 > tolerance:
                        problems.append(f"{corner}: {name} {kind} slack {view:.4f} ns by the view, "
                                        f"{own:.4f} ns by the netlist, {difference * 1000:+.1f} ps")
                if worst is not None:
                    judged = "not judged, one arc serves both" if kind == "output hold" else f"within {tolerance:g} ps"
                    say(f"arcs: {corner}: {kind}: largest difference {worst[0] * 1000:+.1f} ps at {worst[1]} ({judged})")

            # Show what a parent reads with the derates and driving cells
            for kind, items in sorted(differences(timing["block_parent"], timing["model_parent"]).items()):
                gaps = [(view - own, name) for name, own, view in items if own is not None and view is not None]
                if gaps:
                    gap, name = max(gaps)
                    say(f"arcs: {corner}: {kind} in a parent: the view reads up to {gap * 1000:+.1f} ps "
                        f"optimistic at {name} (not judged)")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a level.")
    parser.add_argument("level", choices=("regen_part", "regen_top"))
    parser.add_argument("--views", default="build/views", help="folder that holds a folder of views for each level")
    parser.add_argument("--only", default=",".join(CHECKS), help="checks, with commas between them")
    parser.add_argument("--corners", default="slow", help="corners of the arc check, with commas between them")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS, help="largest slack difference of a port path")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for each timing session")
    arguments = parser.parse_args()
    views = pathlib.Path(arguments.views).resolve()
    os.chdir(pathlib.Path(__file__).resolve().parent.parent)
    level = arguments.level
    folder = views / level
    checks = arguments.only.split(",")
    corners = arguments.corners.split(",")
    for name in checks:
        if name not in CHECKS:
            say(f"FAIL: unknown check {name}, not one of {', '.join(CHECKS)}")
            return 1
    for corner in corners:
        if corner not in CORNERS:
            say(f"FAIL: unknown corner {corner}")
            return 1

    # Find every view before judging any
    missing = [name for name, _, _ in expected_files(level) + [("manifest.csv", "", "")]
               if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        say(f"FAIL: {folder} lacks {', '.join(missing)}")
        return 1

    failed = []
    for name in checks:
        say(f"{name}: started on {level}")
        try:
            if name == "manifest":
                problems = check_manifest(level, folder)
            elif name == "layout":
                problems = check_layout(level, folder)
            elif name == "pins":
                problems = check_pins(level, folder)
            else:
                problems = check_arcs(level, views, corners, arguments.tolerance_ps, arguments.timeout)
        except (Unusable, OSError) as error:
            problems = [f"could not run: {error}"]
        for problem in problems[:20]:
            say(f"{name}: {problem}")
        if len(problems) > 20:
            say(f"{name}: and {len(problems) - 20} more")
        if problems:
            say(f"{name}: FAIL, {len(problems)} problems")
            failed.append(name)
        else:
            say(f"{name}: pass")
    if failed:
        say(f"FAIL: {level}: {', '.join(failed)}")
        return 1
    say(f"{level}: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
