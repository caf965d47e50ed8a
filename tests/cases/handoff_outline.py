#!/usr/bin/env python3
"""Writes the GDS of the bad outline case: a 100 x 50 um dcr_top with one pin, which handoff_outline.lef calls 100 x 60."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("dcr_top")
boundary = layout.layer(235, 0)
pin = layout.layer(50, 251)
label = layout.layer(50, 2)
cell.shapes(boundary).insert(db.DBox(0, 0, 100, 50))
cell.shapes(pin).insert(db.DBox(10.0, 0, 10.024, 0.084))
cell.shapes(label).insert(db.DText("clk", 10.012, 0.042))
layout.write(sys.argv[1])
