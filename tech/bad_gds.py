#!/usr/bin/env python3
"""Write a small GDS with one box on a layer above M7, for the check's self-test."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("above_m7")
cell.shapes(layout.layer(70, 0)).insert(db.DBox(0, 0, 2, 2))
cell.shapes(layout.layer(int(sys.argv[2]), 0)).insert(db.DBox(0, 0, 1, 1))
layout.write(sys.argv[1])
