#!/usr/bin/env python3
"""Copy a GDS with one box added to one cell, as a bad input for the SRAM layout merge."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--cell", required=True)
parser.add_argument("--layer", default="8/0", help="layer/datatype of the box")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.cell):
    raise SystemExit(f"FAIL: no cell {args.cell} in {args.gds}")
layer, datatype = (int(x) for x in args.layer.split("/"))
cell = layout.cell(args.cell)
cell.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 200, 200))
layout.write(args.out)
print(f"spoil: {args.cell} gained a 0.2 um box on {args.layer} in {args.out}")
