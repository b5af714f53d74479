#!/usr/bin/env python3
# Layer RC against extraction
import argparse
import math
import pathlib
import re
import sys

TOLERANCE = 0.05
JUDGED_SHARE = 0.05
ALONE_NETS = 20
ALONE_MICRONS = 2000.0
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

    # Tabulate each layer
    # A layer that carries 5% of the wire is judged on its nets that run 90%
    # on it and are 50 um long or more, by total extracted over total
    # predicted. The flow's via resistance is taken off the extracted R, so
    # that R compares wire alone. A layer needs 20 such nets and 2000 um of
    # their wire.
    total = sum(table[layer]["signal"] + table[layer]["clock"] for layer in wires)
    if total <= 0:
        fail(f"{arguments.table} holds no wire")
    failures = []
    print()
    print(f"{'layer':<10} {'wire_um':>9} {'share':>6} {'nets':>5} {'nets_um':>8} {'R_flow':>8} {'R_ratio':>8} {'R_fit':>8}"
          f" {'C_flow':>8} {'C_ratio':>8} {'C_fit':>8}  verdict")
    for layer in wires:
        entry = table[layer]
        alone = entry["alone"]
        microns = entry["signal"] + entry["clock"]
        share = microns / total
        count = int(entry["alone_nets"])
        alone_microns = sum(alone[name] for name in wires)
        r_flow = sum(alone[name] * layer_rc[name][0] for name in wires)
        c_flow = sum(alone[name] * layer_rc[name][1] for name in wires)
        via_ohms = sum(alone[name] * via_r[name] for name in cuts)
        r_ratio = ratio(entry["alone_r"] - via_ohms, r_flow)
        c_ratio = ratio(entry["alone_c"], c_flow)
        if share < JUDGED_SHARE:
            verdict = "not judged"
        elif count < ALONE_NETS or alone_microns < ALONE_MICRONS:
            verdict = "FAIL"
            failures.append(f"{layer} carries {share:.0%} of the wire but only {count} nets ({alone_microns:.0f} um) run on it alone")
        else:
            verdict = "pass"
            for kind, value in (("R", r_ratio), ("C", c_ratio)):
                if not abs(value - 1) <= TOLERANCE:
                    verdict = "FAIL"
                    failures.append(f"{layer} {kind} extracts {(value - 1) * 100:+.1f}% from the flow's value")
        r_fit = ratio(entry["fit_r"], layer_rc[layer][0]) if entry["fit_r"] is not None else math.nan
        c_fit = ratio(entry["fit_c"], layer_rc[layer][1]) if entry["fit_c"] is not None else math.nan
        print(f"{layer:<10} {microns:>9.0f} {share:>6.1%} {count:>5d} {alone_microns:>8.0f} {layer_rc[layer][0]:>8.4f}"
              f" {r_ratio:>8.3f} {r_fit:>8.3f} {layer_rc[layer][1]:>8.4f} {c_ratio:>8.3f} {c_fit:>8.3f}  {verdict}")
    for layer in cuts:
        entry = table[layer]
        fitted = ratio(entry["fit_r"], via_r[layer]) if entry["fit_r"] is not None else math.nan
        print(f"{layer:<10} {entry['signal'] + entry['clock']:>9.0f} {'vias':>6} {'':>5} {'':>8} {via_r[layer]:>8.2f} {'':>8} {fitted:>8.3f}")
    print("R_flow is in ohm/um, or ohm per cut for vias, and C_flow in fF/um. A ratio is extracted over the flow's value,")
    print("R_ratio and C_ratio on the nets that run on the layer alone (judged), R_fit and C_fit by least squares over all")
    print("nets (not judged).")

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
        fail(f"{len(failures)} layer figures are off by more than {TOLERANCE:.0%} or unmeasured")
    say(f"every judged layer within {TOLERANCE:.0%} of extraction")


if __name__ == "__main__":
    main()
