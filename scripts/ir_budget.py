#!/usr/bin/env python3
# Static drop of each rail at both levels
import argparse
import csv
import pathlib
import sys

LEVELS = ("regen_part", "regen_top")
RAILS = {"VDD": "power", "VSS": "ground"}


def say(text):
    print(f"ir_budget: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


# Worst drop on one rail, in volts, with the pin where it lies
def worst_drop(path, rail, supply):
    if not path.is_file():
        fail(f"{path} not found")
    worst = None
    count = 0
    with path.open(newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"{path}: unparsed line {','.join(row)}")
            try:
                voltage = float(row[5])
            except ValueError:
                fail(f"{path}: unparsed voltage in {','.join(row)}")
            drop = supply - voltage if RAILS[rail] == "power" else voltage
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]}/{row[1]} at ({row[3]}, {row[4]}) um")
    if count == 0:
        fail(f"{path} holds no pin voltage")
    return worst[0], worst[1], count


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of each rail at each level and their sum")
    parser.add_argument("signoff", nargs="?", default="build/signoff", help="folder with one sign-off run of each level")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power corner in volts")
    parser.add_argument("--limit", type=float, default=3.0, help="limit of the sum of both levels in percent")
    parser.add_argument("--share", type=float, default=1.5, help="share of each level in percent")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.signoff)
    failures = []
    for rail in RAILS:
        total = 0.0
        for level in LEVELS:
            drop, place, count = worst_drop(folder / level / "ir" / f"{rail}.voltage.csv", rail, arguments.supply)
            percent = 100 * drop / arguments.supply
            total += percent
            verdict = "within" if percent <= arguments.share else "over"
            say(f"{level} {rail}: worst drop {1000 * drop:.2f} mV ({percent:.3f}%) over {count} pins, "
                f"{verdict} the {arguments.share}% share, at {place}")
            if percent > arguments.share:
                failures.append(f"{level} {rail} {percent:.3f}% over its {arguments.share}% share")
        say(f"{rail}: both levels {total:.3f}% against {arguments.limit}%")
        if total > arguments.limit:
            failures.append(f"{rail} sums to {total:.3f}%, over {arguments.limit}%")
    if failures:
        fail("; ".join(failures))
    say("PASS")


main()
