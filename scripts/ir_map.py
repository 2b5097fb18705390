#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Picture of static drop from sign-off's voltages
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

# From no drop to the worst: blue, cyan, green, yellow, red
RAMP = np.array([[40, 60, 200], [0, 190, 220], [40, 200, 60], [240, 220, 40], [220, 30, 30]], dtype=float)
EMPTY = (48, 48, 48)


def colour(share):
    position = np.clip(share, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def rail_map(path, supply, ground, size):
    with path.open() as handle:
        rows = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                for row in csv.DictReader(handle)]
    if not rows:
        sys.exit(f"ir_map: FAIL  no voltages in {path}")
    points = np.array(rows)
    drop = points[:, 2] if ground else supply - points[:, 2]

    columns = int(points[:, 0].max() / size) + 1
    lines = int(points[:, 1].max() / size) + 1
    worst = np.full((lines, columns), np.nan)
    x = (points[:, 0] / size).astype(int)
    y = (points[:, 1] / size).astype(int)
    order = np.argsort(drop)
    worst[y[order], x[order]] = drop[order]

    peak = np.nanmax(worst)
    place = np.unravel_index(np.nanargmax(worst), worst.shape)
    print(f"ir_map: {path.name}: worst drop {peak * 1000:.1f} mV ({peak / supply:.2%}) near "
          f"({place[1] * size:.1f}, {place[0] * size:.1f}) um, mean {np.mean(drop) * 1000:.1f} mV, "
          f"{len(rows)} pins")
    return worst, peak


def main():
    parser = argparse.ArgumentParser(description="Draws the worst drop of each bin of the supply nets.")
    parser.add_argument("voltages", type=Path, nargs="+",
                        help="NET.voltage.csv files of the sign-off run's ir folder, drawn left to right")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="nets whose drop is the rise above 0")
    parser.add_argument("--bin", type=float, default=1.08, help="bin size in um (four cell rows)")
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # One colour scale for all rails, so that the maps compare
    maps = []
    for path in args.voltages:
        if not path.is_file():
            sys.exit(f"ir_map: FAIL  {path} not found")
        net = path.name.split(".")[0]
        maps.append(rail_map(path, args.supply, net in args.ground, args.bin))
    peak = max(found for _, found in maps)
    lines = max(worst.shape[0] for worst, _ in maps)

    panels = []
    for worst, _ in maps:
        pixels = np.empty((lines, worst.shape[1], 3), dtype=np.uint8)
        pixels[:] = EMPTY
        padded = np.full((lines, worst.shape[1]), np.nan)
        padded[:worst.shape[0]] = worst
        filled = ~np.isnan(padded)
        pixels[filled] = colour(padded[filled] / peak)
        panels.append(np.flipud(pixels))
        panels.append(np.full((lines, 4, 3), 255, dtype=np.uint8))
    image = np.concatenate(panels[:-1], axis=1).repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, np.ascontiguousarray(image))


if __name__ == "__main__":
    main()
