#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.054


def main():
    parser = argparse.ArgumentParser(description="edited copy of a GDS for the mask list's tests")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", nargs=2, metavar=("MASTER", "SITES"),
                        help="move the lowest, then leftmost instance of MASTER in the top cell east by SITES sites")
    parser.add_argument("--add", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="add a box (um) on LAYER (layer/datatype) in the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]

    # MOVE
    if args.move:
        master = layout.cell(args.move[0])
        if master is None:
            sys.exit(f"FAIL  no cell {args.move[0]} in {args.gds}")
        placed = [parent.child_inst() for parent in master.each_parent_inst()
                  if parent.parent_cell_index() == top.cell_index()]
        if not placed:
            sys.exit(f"FAIL  {args.move[0]} is not placed in {top.name}")
        instance = min(placed, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
        before = instance.trans.disp
        shift = round(int(args.move[1]) * SITE_WIDTH_UM / layout.dbu)
        instance.transform(db.Trans(db.Vector(shift, 0)))
        print(f"moved {args.move[0]} from ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
              f"east by {args.move[1]} sites")

    # ADD
    if args.add:
        layer, datatype = (int(value) for value in args.add[0].split("/"))
        box = db.DBox(*(float(value) for value in args.add[1:]))
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"added {box} um on {layer}/{datatype}")

    layout.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
