# GDS of the routed layout: the DEF through the technology's LEF/DEF reader, merged with the cells' own GDS
# Run as: klayout -zz -r flow/stream.py -rd lyt=T.lyt -rd def_file=D.def -rd gds_files="A.gds B.gds" -rd out=O.gds
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.top_cell()

# Cell views
# The LEF/DEF reader leaves each cell as an empty abstract; reading the GDS over it fills it in.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in gds_files.split():
    layout.read(name, options)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()
         and cell.parent_cells() > 0 and not cell.name.startswith("VIA_")]
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells, first {sorted(empty)[:5]}")

# Pins
# The reader puts the block's pin shapes on datatype 16 alone, and the top's router joins only drawn metal, so
# every pin is copied onto the drawing datatype 20 too.
for number in range(67, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# Dates
# The writer leaves its dates at zero in place of the time of writing, so that the file repeats from the same DEF.
# scripts/gds_dates.py then gives them a fixed date.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"stream: wrote {out} with top cell {top.name}")
