#!/usr/bin/env python3
# Writes a small GDS on which rules/topmetal2_wide_space.drc must find one TM2.bR marker:
# two 8 um TopMetal2 lines 200 um long and 3 um apart, as the core ring's sides stood once.
# The deck must pass the same lines 5 um apart (--spacing 5), and two 5 um lines 3 um apart
# (--width 5), which are not wide.
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--width", type=float, default=8.0)
parser.add_argument("--spacing", type=float, default=3.0)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_fault")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0, 0, 200, args.width))
top.shapes(topmetal2).insert(db.DBox(0, args.width + args.spacing, 200, 2 * args.width + args.spacing))
layout.write(args.gds)
print(f"wrote {args.gds}")
