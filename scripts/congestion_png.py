"""Congestion picture: renders a heat map dumped by OpenROAD's gui::dump_heatmap as a PNG."""
import csv
import struct
import sys
import zlib

import numpy as np


def read_map(path):
    rows = []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:4]] != ["x0", "y0", "x1", "y1"]:
            raise SystemExit(f"congestion_png: {path}: not a heat map dump (header {header})")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5:
                raise SystemExit(f"congestion_png: {path}:{number}: expected 5 fields, got {len(row)}")
            try:
                rows.append([float(field) for field in row])
            except ValueError:
                raise SystemExit(f"congestion_png: {path}:{number}: unparsed line {row}")
    if not rows:
        raise SystemExit(f"congestion_png: {path}: no tiles")
    return np.array(rows)


def colour(values):
    """Blue (0%) through green and yellow to red (100% and over)."""
    stops = np.array([[0.0, 40, 40, 160], [0.5, 40, 170, 60], [0.8, 230, 210, 40], [1.0, 220, 30, 30]])
    fraction = np.clip(values / 100.0, 0.0, 1.0)
    channels = [np.interp(fraction, stops[:, 0], stops[:, i]) for i in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: congestion_png.py HEATMAP.csv OUT.png")
    tiles = read_map(sys.argv[1])
    xs = np.unique(tiles[:, 0])
    ys = np.unique(tiles[:, 1])
    grid = np.zeros((len(ys), len(xs)))
    column = {x: i for i, x in enumerate(xs)}
    row = {y: i for i, y in enumerate(ys)}
    for x0, y0, _x1, _y1, value in tiles:
        grid[row[y0], column[x0]] = value
    scale = max(1, 1200 // max(len(xs), len(ys)))
    image = colour(np.flipud(grid))
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
    write_png(sys.argv[2], image)
    over = (grid > 100.0).sum()
    print(f"congestion_png: {len(xs)} x {len(ys)} tiles, mean {grid.mean():.1f}%, "
          f"99th percentile {np.percentile(grid, 99):.1f}%, max {grid.max():.1f}%, {over} tiles over 100%")


if __name__ == "__main__":
    main()
