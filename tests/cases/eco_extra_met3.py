"""A changed layout with one met3 shape more than the change made, for the mask check's bad-input test.

usage: eco_extra_met3.py IN_GDS OUT_GDS TOP
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[3])
top.shapes(layout.layer(70, 20)).insert(db.DBox(1000.0, 1000.0, 1000.3, 1002.0))
layout.write(sys.argv[2])
