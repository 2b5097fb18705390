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

def main():
    parser = argparse.ArgumentParser(description="Draws the worst drop of each bin of a supply net.")
    parser.add_argument("voltages", type=Path, help="NET.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the rise above 0")
    parser.add_argument("--bin", type=float, default=1.08, help="bin size in um (four cell rows)")
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    with args.voltages.open() as handle:
        rows = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                for row in csv.DictReader(handle)]
    if not rows:
        sys.exit(f"ir_map: no voltages in {args.voltages}")
    points = np.array(rows)
    drop = points[:, 2] if args.ground else args.supply - points[:, 2]

    columns = int(points[:, 0].max() / args.bin) + 1
    lines = int(points[:, 1].max() / args.bin) + 1
    worst = np.full((lines, columns), np.nan)
    x = (points[:, 0] / args.bin).astype(int)
    y = (points[:, 1] / args.bin).astype(int)
    order = np.argsort(drop)
    worst[y[order], x[order]] = drop[order]

    peak = np.nanmax(worst)
    pixels = np.empty((lines, columns, 3), dtype=np.uint8)
    pixels[:] = EMPTY
    filled = ~np.isnan(worst)
    pixels[filled] = colour(worst[filled] / peak)
    pixels = np.flipud(pixels).repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, np.ascontiguousarray(pixels))

    place = np.unravel_index(np.nanargmax(worst), worst.shape)
    print(f"ir_map: worst drop {peak * 1000:.1f} mV ({peak / args.supply:.2%}) near "
          f"({place[1] * args.bin:.1f}, {place[0] * args.bin:.1f}) um, mean {np.mean(drop) * 1000:.1f} mV, "
          f"{len(rows)} pins")


if __name__ == "__main__":
    main()
