"""Masks that a change in metal touched: the two layouts' GDS compared layer by layer.

usage: masks.py BASE_GDS CHANGED_GDS TOP ALLOWED...

Each layer and datatype of either file is merged over the whole hierarchy and the two are XORed. A layer whose XOR
is not empty has changed. The check fails when a layer changed that is not among ALLOWED (names as below; a layer without
a name here goes by its number, such as 81/4), or when the top cell is missing from either file.
"""
import sys

import klayout.db as db

# sky130 drawing layers (GDS layer/datatype); pins, labels and the cell outline are compared too.
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
    (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
    (64, 16): "nwell.pin", (67, 16): "li1.pin", (68, 16): "met1.pin", (69, 16): "met2.pin", (70, 16): "met3.pin",
    (71, 16): "met4.pin", (72, 16): "met5.pin",
}


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"masks: no cell {top_name} in {path}")
    return layout, top


def main():
    base_path, changed_path, top_name = sys.argv[1:4]
    allowed = set(sys.argv[4:])
    base, base_top = load(base_path, top_name)
    changed, changed_top = load(changed_path, top_name)
    store = db.DeepShapeStore()
    store.threads = 4

    layers = {}
    for layout, key in ((base, 0), (changed, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[key] = index

    changed_layers = []
    failures = 0
    for (layer, datatype), (base_index, changed_index) in sorted(layers.items()):
        name = layer_name(db.LayerInfo(layer, datatype))
        regions = []
        for layout, top, index in ((base, base_top, base_index), (changed, changed_top, changed_index)):
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts = []
        for layout, top, index in ((base, base_top, base_index), (changed, changed_top, changed_index)):
            found = set()
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.shape_flags = db.Shapes.STexts
                while not shapes.at_end():
                    text = shapes.shape().text.transformed(shapes.trans())
                    found.add((text.string, text.x, text.y))
                    shapes.next()
            texts.append(found)
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        area = difference.area() * base.dbu * base.dbu
        label_changes = len(texts[0] ^ texts[1])
        if polygons == 0 and label_changes == 0:
            print(f"masks: {name:10s} unchanged")
            continue
        changed_layers.append(name)
        verdict = "changed" if name in allowed else "FAIL changed"
        if name not in allowed:
            failures += 1
        print(f"masks: {name:10s} {verdict}: {polygons} polygons of XOR, {area:.3f} um2, {label_changes} labels")

    print(f"masks: changed {' '.join(changed_layers) if changed_layers else 'nothing'}; allowed {' '.join(sorted(allowed))}")
    if failures:
        print(f"masks: FAIL {failures} layers changed outside the allowed masks")
        sys.exit(1)
    print("masks: PASS")


main()
