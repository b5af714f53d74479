#!/usr/bin/env python3
# Layer RC against extraction
import argparse
import math
import pathlib
import re
import sys

TOLERANCE = 0.05
JUDGED_SHARE = 0.05
SUPPORT = 0.02
VIA_FLOOR = 1000
FIXED_COLUMNS = ["layer", "kind", "signal", "clock", "fit_r", "fit_r_error", "fit_c", "fit_c_error",
                 "alone_nets", "alone_r", "alone_c"]
KINDS = ("horizontal", "vertical", "cut")
prefix = "layer_rc"


def say(text):
    print(f"{prefix}: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


# Read the flow's layer and wire RC in ohm/um and fF/um
def read_settings(path):
    number = r"([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)"
    layer_pattern = re.compile(rf"set_layer_rc -layer (\S+) -resistance {number} -capacitance {number}")
    via_pattern = re.compile(rf"set_layer_rc -via (\S+) -resistance {number}")
    wire_pattern = re.compile(rf"set_wire_rc -(signal|clock) -h_resistance {number} -h_capacitance {number}"
                              rf" -v_resistance {number} -v_capacitance {number}")
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers, vias, wires = {}, {}, {}
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if match := layer_pattern.fullmatch(text):
            layers[match[1]] = (float(match[2]) * 1000, float(match[3]) * 1000)
        elif match := via_pattern.fullmatch(text):
            vias[match[1]] = float(match[2]) * 1000
        elif match := wire_pattern.fullmatch(text):
            wires[match[1]] = tuple(float(match[index]) * 1000 for index in range(2, 6))
        else:
            fail(f"{path}: unparsed line: {line}")
    if not layers or "signal" not in wires:
        fail(f"{path} sets no layer or signal wire RC")
    say(f"read {len(layers)} layers, {len(vias)} vias and {len(wires)} wire settings from {path}")
    return layers, vias, wires


# Read the measurement table that scripts/layer_rc.tcl writes
def read_table(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    notes = {}
    header = None
    rows = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            key, colon, value = line[1:].partition(":")
            if colon:
                notes[key.strip()] = value.strip()
            continue
        if not line.strip():
            continue
        cells = line.split(",")
        if header is None:
            if cells[:len(FIXED_COLUMNS)] != FIXED_COLUMNS:
                fail(f"{path}:{number}: unparsed header: {line}")
            header = cells
            continue
        if len(cells) != len(header):
            fail(f"{path}:{number}: unparsed row of {len(cells)} cells, not {len(header)}: {line}")
        rows.append((number, dict(zip(header, cells))))
    if header is None or not rows:
        fail(f"{path} holds no table")
    layers = header[len(FIXED_COLUMNS):]
    if [row["layer"] for _, row in rows] != layers:
        fail(f"{path}: the rows' layers {[row['layer'] for _, row in rows]} are not the columns' {layers}")

    def value(number, row, key, required=True):
        text = row[key].strip()
        if not text and not required:
            return None
        try:
            result = float(text)
        except ValueError:
            fail(f"{path}:{number}: unparsed {key} '{text}' of {row['layer']}")
        if not math.isfinite(result) or result < 0 and key not in ("fit_r", "fit_c"):
            fail(f"{path}:{number}: {key} of {row['layer']} is {text}")
        return result

    table = {}
    for number, row in rows:
        if row["kind"] not in KINDS:
            fail(f"{path}:{number}: unparsed kind '{row['kind']}' of {row['layer']}")
        routing = row["kind"] != "cut"
        entry = {"kind": row["kind"]}
        for key in ("signal", "clock"):
            entry[key] = value(number, row, key)
        for key in ("fit_r", "fit_r_error", "fit_c", "fit_c_error"):
            entry[key] = value(number, row, key, required=False)
        for key in ("alone_nets", "alone_r", "alone_c"):
            entry[key] = value(number, row, key, required=routing)
        entry["alone"] = {layer: value(number, row, layer, required=routing) for layer in layers}
        table[row["layer"]] = entry
    return notes, table


def ratio(numerator, denominator):
    return numerator / denominator if denominator > 0 else math.nan


def cell(value, width, form):
    return f"{value:>{width}{form}}" if value is not None and math.isfinite(value) else f"{'-':>{width}}"


# Check that a fit is positive and its standard error small
def determined(value, error):
    return value is not None and error is not None and value > 0 and error <= SUPPORT * value


# Judge one fitted value against the flow's
def judge(layer, quantity, value, error, flow, failures):
    if value is None or error is None:
        failures.append(f"{layer} {quantity} is not determined: the table holds no fit")
        return False
    if value <= 0:
        failures.append(f"{layer} {quantity} is not determined: the fit reads {value:.4g}")
        return False
    if not determined(value, error):
        failures.append(f"{layer} {quantity} is not determined: the fit's standard error is {error / value:.1%}"
                        f" of its value, over {SUPPORT:.0%}")
        return False
    deviation = ratio(value, flow) - 1
    if not abs(deviation) <= TOLERANCE:
        failures.append(f"{layer} {quantity} extracts {deviation * 100:+.1f}% from the flow's value")
        return False
    return True


# Format a fit as its ratio to the flow's value and its relative error
def fit_cells(value, error, flow):
    if value is None:
        return f"{'-':>7} {'-':>6}"
    relative = error / abs(value) if error is not None and value != 0 else None
    return f"{cell(ratio(value, flow), 7, '.3f')} {cell(relative, 6, '.1%')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=pathlib.Path, help="layer_rc.csv of a level")
    parser.add_argument("settings", type=pathlib.Path, help="set_layer_rc and set_wire_rc file of the flow")
    arguments = parser.parse_args()

    layer_rc, via_r, wire_rc = read_settings(arguments.settings)
    notes, table = read_table(arguments.table)
    say(f"read {len(table)} layers from {arguments.table} ({notes.get('source', 'no source given')})")
    wires = [layer for layer, entry in table.items() if entry["kind"] != "cut"]
    cuts = [layer for layer, entry in table.items() if entry["kind"] == "cut"]
    for layer in wires:
        if layer not in layer_rc:
            fail(f"{arguments.settings} has no RC for {layer}, which carries wire")
    for layer in cuts:
        if layer not in via_r:
            fail(f"{arguments.settings} has no resistance for {layer}")

    # Judge each layer on its least-squares fit
    # The flow predicts mixed nets from per-layer values, so the fit over all
    # nets is the judged figure. Nets that run on one layer alone are shown
    # but not judged, because on a partition they read up to 10% below the fit.
    total = sum(table[layer]["signal"] + table[layer]["clock"] for layer in wires)
    if total <= 0:
        fail(f"{arguments.table} holds no wire")
    say(f"judging the fitted R and C of every layer with {JUDGED_SHARE:.0%} of the wire and the fitted R of every via layer"
        f" with {VIA_FLOOR} vias, each to within {TOLERANCE:.0%} of the flow's value at a standard error of {SUPPORT:.0%} or less")
    failures = []
    print()
    print(f"{'layer':<10} {'wire_um':>9} {'share':>6} {'R_flow':>8} {'R_fit':>7} {'error':>6} {'C_flow':>8} {'C_fit':>7} {'error':>6}"
          f" {'nets':>5} {'R_alone':>7} {'C_alone':>7}  verdict")
    for layer in wires:
        entry = table[layer]
        microns = entry["signal"] + entry["clock"]
        share = microns / total
        flow_r, flow_c = layer_rc[layer]
        if share < JUDGED_SHARE:
            verdict = "not judged"
        else:
            good = [judge(layer, quantity, entry[f"fit_{quantity.lower()}"], entry[f"fit_{quantity.lower()}_error"], flow, failures)
                    for quantity, flow in (("R", flow_r), ("C", flow_c))]
            verdict = "pass" if all(good) else "FAIL"

        # Set the nets on the layer alone against the flow, less its via R
        alone = entry["alone"]
        r_predicted = sum(alone[name] * layer_rc[name][0] for name in wires)
        c_predicted = sum(alone[name] * layer_rc[name][1] for name in wires)
        via_ohms = sum(alone[name] * via_r[name] for name in cuts)
        r_alone = ratio(entry["alone_r"] - via_ohms, r_predicted)
        c_alone = ratio(entry["alone_c"], c_predicted)
        print(f"{layer:<10} {microns:>9.0f} {share:>6.1%} {flow_r:>8.4f} {fit_cells(entry['fit_r'], entry['fit_r_error'], flow_r)}"
              f" {flow_c:>8.4f} {fit_cells(entry['fit_c'], entry['fit_c_error'], flow_c)} {int(entry['alone_nets']):>5d}"
              f" {cell(r_alone, 7, '.3f')} {cell(c_alone, 7, '.3f')}  {verdict}")

    # Judge via R only where the fit and the count support it
    for layer in cuts:
        entry = table[layer]
        count = entry["signal"] + entry["clock"]
        if count < VIA_FLOOR or not determined(entry["fit_r"], entry["fit_r_error"]):
            verdict = "not judged"
        elif judge(layer, "R", entry["fit_r"], entry["fit_r_error"], via_r[layer], failures):
            verdict = "pass"
        else:
            verdict = "FAIL"
        print(f"{layer:<10} {count:>9.0f} {'vias':>6} {via_r[layer]:>8.2f} {fit_cells(entry['fit_r'], entry['fit_r_error'], via_r[layer])}"
              f" {'':>8} {'':>7} {'':>6} {'':>5} {'':>7} {'':>7}  {verdict}")
    print("R_flow is in ohm/um, or ohm per cut for vias, and C_flow in fF/um. R_fit and C_fit are the least-squares values")
    print("over all nets divided by the flow's, with the fit's standard error over its value (judged). R_alone and C_alone")
    print("are extracted over predicted on the nets that run on the layer alone (not judged).")

    # Compare the estimate before routing
    # set_wire_rc gives every horizontal layer one value and every vertical
    # layer another, so it is set against the fitted layers over the level's
    # own wire, but not judged.
    print()
    for kind, column in (("signal", "signal"), ("clock", "clock")):
        if kind not in wire_rc:
            continue
        h_r, h_c, v_r, v_c = wire_rc[kind]
        sums = [0.0, 0.0, 0.0, 0.0]
        for layer in wires:
            entry = table[layer]
            if entry["fit_r"] is None or entry["fit_c"] is None:
                continue
            microns = entry[column]
            horizontal = entry["kind"] == "horizontal"
            sums[0] += microns * entry["fit_r"]
            sums[1] += microns * (h_r if horizontal else v_r)
            sums[2] += microns * entry["fit_c"]
            sums[3] += microns * (h_c if horizontal else v_c)
        if sums[1] <= 0:
            print(f"set_wire_rc -{kind}: no {kind} wire on a fitted layer (not judged)")
            continue
        print(f"set_wire_rc -{kind} against the fitted layers over the {kind} wire: R ratio {ratio(sums[0], sums[1]):.3f},"
              f" C ratio {ratio(sums[2], sums[3]):.3f} (not judged)")

    print()
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        fail(f"{len(failures)} fitted layer figures are off by more than {TOLERANCE:.0%} or not determined")
    say(f"every judged layer's fit within {TOLERANCE:.0%} of the flow's value")


if __name__ == "__main__":
    main()
