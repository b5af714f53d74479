#!/usr/bin/env python3
"""Where the detailed router's markers lie.

Reads a marker report that detailed_route writes with -output_drc and
prints the markers by type and layer, by region of the die in bins of
BIN_X x BIN_Y um, by the kind of net they touch (signal, clock, supply), and
the nets with the most markers. Regions named with --region x1,x2 count the
markers whose centre lies between those x positions.

It reads every line: a report line that it cannot place stops it with an
error, and so does a report without markers' positions, so that an empty or
cut report never reads as a clean routing.

usage: scripts/router_markers.py REPORT [--bin 100,40] [--region NAME=x1,x2 ...]
"""
import argparse
import collections
import re
import sys

BOX = re.compile(r"^bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)$")
CLOCK = re.compile(r"clknet|clock_|delaynet|clkload")


def parse(path):
    markers = []
    kind = None
    sources = None
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources = None
            elif line.startswith("srcs:"):
                sources = line[5:].split()
            elif line.startswith("bbox"):
                match = BOX.match(line)
                if not match or kind is None or sources is None:
                    sys.exit(f"router_markers: {path}:{number}: unparsed line: {line}")
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2, sources))
                kind = None
            else:
                sys.exit(f"router_markers: {path}:{number}: unparsed line: {line}")
    if kind is not None:
        sys.exit(f"router_markers: {path}: the last marker has no position")
    return markers


def net_kind(source):
    if source in ("net:VDD", "net:VSS"):
        return "supply"
    if not source.startswith("net:"):
        return source.split(":", 1)[0]
    return "clock" if CLOCK.search(source) else "signal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", default="100,40")
    parser.add_argument("--region", action="append", default=[])
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    bin_x, bin_y = (float(value) for value in args.bin.split(","))
    regions = []
    for entry in args.region:
        name, span = entry.split("=")
        low, high = (float(value) for value in span.split(","))
        regions.append((name, low, high))

    markers = parse(args.report)
    if not markers:
        sys.exit(f"router_markers: {args.report} holds no markers; a clean routing writes an empty report")

    print(f"markers {len(markers)}")
    print("by type and layer:")
    for (kind, layer), count in collections.Counter((m[0], m[1]) for m in markers).most_common():
        print(f"  {kind:16s} {layer:10s} {count:7d}")
    print("by net kind (a marker counts once for each net it touches):")
    for kind, count in collections.Counter(net_kind(s) for m in markers for s in m[4]).most_common():
        print(f"  {kind:10s} {count:7d}")
    if regions:
        print("by region:")
        for name, low, high in regions:
            count = sum(1 for m in markers if low <= m[2] < high)
            print(f"  {name:10s} x {low:.0f} to {high:.0f} um: {count:7d} ({100.0 * count / len(markers):.1f}%)")
    print(f"bins of {bin_x:.0f} x {bin_y:.0f} um with the most markers (lower left corner):")
    bins = collections.Counter((int(m[2] // bin_x) * bin_x, int(m[3] // bin_y) * bin_y) for m in markers)
    for (x, y), count in bins.most_common(args.top):
        print(f"  {x:7.0f} {y:7.0f} {count:6d}")
    print("nets with the most markers:")
    for source, count in collections.Counter(s for m in markers for s in m[4]).most_common(args.top):
        print(f"  {count:6d} {source}")


if __name__ == "__main__":
    main()
