#!/usr/bin/env python3
# ============================================================================
# views_gds.py
# Top cell, layers and outline of a GDS view
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Checks the top cell and outline of a block's GDS.")
    parser.add_argument("gds")
    parser.add_argument("--top", default="mullan_rxe")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--halo", type=float, default=0.0)
    args = parser.parse_args()

    try:
        layout = db.Layout()
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL  gds    {args.gds} unreadable: {error}")
        return 1

    failed = 0
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL  gds    top cells {tops}, expected {args.top}")
        return 1
    top = layout.cell(args.top)
    box = top.dbbox()
    layers = [info for info in layout.layer_infos() if not top.bbox_per_layer(layout.layer(info)).empty()]
    print(f"PASS  gds    top cell {args.top}, {layout.cells()} cells, {len(layers)} layers")

    # Die area layer
    die = layout.layer(235, 0)
    shapes = [shape.dbbox() for shape in top.shapes(die).each()]
    if len(shapes) == 1 and shapes[0] == db.DBox(0, 0, args.width, args.height):
        print(f"PASS  gds    die area {args.width:.3f} x {args.height:.3f} um at the origin")
    else:
        print(f"FAIL  gds    die area {shapes}, expected {args.width:.3f} x {args.height:.3f} um at the origin")
        failed = 1

    # The rails of the first and last rows and the wires at the pins end
    # a few nm past the die edge, which the top must leave as a halo. Only
    # shapes count: the cells' pin labels are points, which the bottom
    # row's flipped cells can hold up to 57 nm below the edge.
    width, height = args.width, args.height
    bands = [db.DBox(-1, -1, width + 1, 0), db.DBox(-1, height, width + 1, height + 1),
             db.DBox(-1, -1, 0, height + 1), db.DBox(width, -1, width + 1, height + 1)]
    past = 0.0
    for layer in layout.layer_indexes():
        for band in bands:
            shapes = top.begin_shapes_rec_touching(layer, band)
            shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
            while not shapes.at_end():
                edge = shapes.shape().dbbox().transformed(shapes.dtrans())
                past = max(past, -edge.left, -edge.bottom, edge.right - width, edge.top - height)
                shapes.next()
    text = f"bounding box {box.width():.3f} x {box.height():.3f} um with labels, shapes {past * 1000:.0f} nm past the outline"
    if past <= args.halo + 1e-6:
        print(f"PASS  gds    {text} (halo {args.halo * 1000:.0f} nm)")
    else:
        print(f"FAIL  gds    {text}, more than the halo of {args.halo * 1000:.0f} nm")
        failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
