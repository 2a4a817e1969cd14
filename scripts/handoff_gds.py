"""Hand-off GDS of the block from the final GDS: handoff_gds.py FINAL_GDS LYT TOP OUT"""

import re
import sys

import klayout.db as db

final_path, lyt_path, top_name, out_path = sys.argv[1:]

layout = db.Layout()
layout.read(final_path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"handoff_gds: {final_path} has no cell {top_name}")

# Cells outside the block
# The stream-out reads the kits' whole GDS libraries, so every cell that the block does not use stands beside it as
# a top cell of its own. They are dropped here.
dropped = 0
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
        dropped += 1

empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_")})
if empty:
    sys.exit(f"handoff_gds: no layout for {len(empty)} cells, first {empty[:5]}")

# Layers outside the kit's map
# The placement blockages of the DEF come out on a layer of the top cell that no mask uses. The cells' own layouts
# are left as the kit has them.
with open(lyt_path) as handle:
    mapped = {(int(layer), int(datatype)) for layer, datatype in
              re.findall(r"'[^':]+ : (\d+)/(\d+)'", handle.read())}
if not mapped:
    sys.exit(f"handoff_gds: no layer map in {lyt_path}")
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    count = top.shapes(index).size()
    if (info.layer, info.datatype) not in mapped and count:
        top.shapes(index).clear()
        print(f"handoff_gds: dropped {count} shapes of the top cell on layer {info.layer}/{info.datatype}, which "
              "the kit does not map")

# Pins on the drawing layer
# On sky130 the chip's router joins drawn metal (datatype 20) alone, so every pin shape (datatype 16) must also be
# drawn there, or the top's wires stop short of the pin.
added = 0
pins = 0
for number in range(67, 73):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    pin_shapes = db.Region(top.shapes(pin_layer))
    pins += pin_shapes.count()
    drawing = layout.layer(number, 20)
    missing = pin_shapes - db.Region(top.shapes(drawing))
    top.shapes(drawing).insert(missing)
    added += missing.count()
if pins == 0:
    sys.exit(f"handoff_gds: {final_path} has no pin shapes")

# The writer leaves its dates at zero, and scripts/gds_dates.py then gives them a fixed date.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_path, save_options)
print(f"handoff_gds: wrote {out_path}: {dropped} unused cells dropped, {pins} pin shapes, {added} of them newly "
      "drawn on datatype 20")
