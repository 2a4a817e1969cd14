"""LEF and pin order of the block from its final DEF.

block_abstract.py lef DEF TECH_LEF ANTENNA_LEF OUT
block_abstract.py pins DEF OUT
"""

import re
import sys

import klayout.db as db

# Obstructions are drawn in database units of 1 nm.
UNITS = 1000


def read_def(path):
    """Outline polygon and pins (name, direction, use, shapes as (layer, box)) of a DEF, in database units."""
    with open(path) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if scale != UNITS:
        sys.exit(f"block_abstract: {path} has {scale} units per micron, not {UNITS}")
    points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    corners = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    if len(corners) == 2:
        outline = db.Polygon(db.Box(corners[0], corners[1]))
    else:
        outline = db.Polygon(corners)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    pins = []
    for entry in section.group(2).split(";")[:-1]:
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"block_abstract: unparsed pin entry in {path}: {entry.strip()[:80]}")
        pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        local = []
        origin = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                local.append((words[index + 1], x1, y1, x2, y2))
                index += 5
            elif word in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                index += 3
            index += 1
        if origin is None or not local:
            sys.exit(f"block_abstract: pin {pin['name']} of {path} has no placed shape")
        x, y, orientation = origin
        transforms = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                      "FN": db.Trans.M90, "FS": db.Trans.M0}
        if orientation not in transforms:
            sys.exit(f"block_abstract: pin {pin['name']} has orientation {orientation}, which is not handled")
        place = db.Trans(transforms[orientation], x, y)
        for layer, x1, y1, x2, y2 in local:
            pin["shapes"].append((layer, place * db.Box(x1, y1, x2, y2)))
        pins.append(pin)
    if len(pins) != int(section.group(1)):
        sys.exit(f"block_abstract: {path} announces {section.group(1)} pins and holds {len(pins)}")
    return outline, pins


def edges_of(outline):
    """Named edges of the outline: sides of the bounding box, and the notch's inner edges by the side they bound."""
    box = outline.bbox()
    region = db.Region(outline)
    named = []
    for edge in outline.each_edge():
        low = db.Point(min(edge.p1.x, edge.p2.x), min(edge.p1.y, edge.p2.y))
        high = db.Point(max(edge.p1.x, edge.p2.x), max(edge.p1.y, edge.p2.y))
        if low.x == high.x:
            if low.x == box.left:
                name = "west"
            elif low.x == box.right:
                name = "east"
            else:
                right = db.Box(low.x, (low.y + high.y) // 2, low.x + 1, (low.y + high.y) // 2 + 1)
                name = "notch east" if region.interacting(db.Region(right)).count() else "notch west"
        else:
            if low.y == box.bottom:
                name = "south"
            elif low.y == box.top:
                name = "north"
            else:
                above = db.Box((low.x + high.x) // 2, low.y, (low.x + high.x) // 2 + 1, low.y + 1)
                name = "notch north" if region.interacting(db.Region(above)).count() else "notch south"
        named.append((name, low, high))
    return named


def edge_of(shape, edges, reach):
    """The edge that a pin shape touches or lies within reach of, with the shape's distance along it."""
    best = None
    for name, low, high in edges:
        if low.x == high.x:
            if not (low.y <= shape.center().y <= high.y):
                continue
            gap = min(abs(shape.left - low.x), abs(shape.right - low.x))
            along = shape.center().y - low.y
        else:
            if not (low.x <= shape.center().x <= high.x):
                continue
            gap = min(abs(shape.bottom - low.y), abs(shape.top - low.y))
            along = shape.center().x - low.x
        if gap <= reach and (best is None or gap < best[1]):
            best = (name, gap, along, low, high)
    return best


def read_tech(path):
    """Layers of a technology LEF in order, with each routing layer's widest spacing."""
    layers = []
    spacing = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words[:1] == ["TYPE"] and words[1] in ("MASTERSLICE", "ROUTING", "CUT"):
                layers.append(name)
            elif name and words[:1] in (["SPACING"], ["WIDTH"]) and layers and layers[-1] == name:
                numbers = [float(word) for word in words[1:] if re.match(r"^[\d.]+$", word)]
                if words[0] == "SPACING" and numbers:
                    spacing[name] = max(spacing.get(name, 0.0), numbers[0])
                elif words[0] == "WIDTH" and len(numbers) == 2:
                    spacing[name] = max(spacing.get(name, 0.0), numbers[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    return layers, spacing


def read_antenna(path):
    """Antenna lines of each pin of an abstract LEF."""
    lines = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                name = words[1]
                lines[name] = []
            elif name and words and words[0].startswith("ANTENNA"):
                lines[name].append(line.strip())
            elif name and words == ["END", name]:
                name = None
    return lines


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def box_text(box):
    return f"RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;"


def write_lef(def_path, tech_path, antenna_path, out_path):
    outline, pins = read_def(def_path)
    layers, spacing = read_tech(tech_path)
    antenna = read_antenna(antenna_path)
    edges = edges_of(outline)
    box = outline.bbox()
    body = db.Region(outline)

    # Keep-outs around the pins
    # Each pin's own layer is opened from the pin to the outline and by the layer's widest spacing round it, since
    # the technology LEF spaces obstructions by their real width. Pins on the notch's edges stand 0.4 um inside,
    # and the opening reaches across that gap to the notch.
    openings = {}
    for pin in pins:
        for layer, shape in pin["shapes"]:
            if layer not in layers:
                sys.exit(f"block_abstract: pin {pin['name']} is on {layer}, which the technology LEF lacks")
            clearance = int(round(spacing.get(layer, 0.0) * UNITS))
            opening = db.Box(shape)
            if pin["use"] == "SIGNAL":
                found = edge_of(shape, edges, 2 * UNITS)
                if found is None:
                    sys.exit(f"block_abstract: pin {pin['name']} lies on no edge of the outline")
                name, gap, along, low, high = found
                if low.x == high.x:
                    opening = db.Box(min(low.x, shape.left), shape.bottom, max(low.x, shape.right), shape.top)
                else:
                    opening = db.Box(shape.left, min(low.y, shape.bottom), shape.right, max(low.y, shape.top))
            openings.setdefault(layer, db.Region()).insert(opening.enlarged(clearance, clearance))

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {outline_name(def_path)}",
             "  CLASS BLOCK ;",
             f"  FOREIGN {outline_name(def_path)} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {microns(box.width())} BY {microns(box.height())} ;"]
    for pin in sorted(pins, key=lambda entry: entry["name"]):
        lines += [f"  PIN {pin['name']}",
                  f"    DIRECTION {pin['direction']} ;",
                  f"    USE {pin['use']} ;"]
        lines += [f"    {line}" for line in antenna.get(pin["name"], [])]
        lines.append("    PORT")
        for layer in sorted({layer for layer, shape in pin["shapes"]}, key=layers.index):
            lines.append(f"      LAYER {layer} ;")
            for shape_layer, shape in pin["shapes"]:
                if shape_layer == layer:
                    lines.append(f"        {box_text(shape)}")
        lines += ["    END", f"  END {pin['name']}"]

    # Obstructions over the L alone, so that the notch stays free for the TDC and its wires
    lines.append("  OBS")
    for layer in layers:
        blocked = body - openings.get(layer, db.Region())
        rectangles = sorted(blocked.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each(),
                            key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
        lines.append(f"    LAYER {layer} ;")
        for polygon in rectangles:
            if not polygon.is_box():
                sys.exit(f"block_abstract: the obstruction on {layer} is not made of rectangles")
            lines.append(f"      {box_text(polygon.bbox())}")
    lines += ["  END", f"END {outline_name(def_path)}", "", "END LIBRARY"]

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"block_abstract: wrote {out_path} with {len(pins)} pins and obstructions on {len(layers)} layers")


def outline_name(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                return line.split()[1]
    sys.exit(f"block_abstract: {def_path} names no design")


def write_pins(def_path, out_path):
    outline, pins = read_def(def_path)
    edges = edges_of(outline)
    rows = []
    supply = []
    for pin in pins:
        for layer, shape in pin["shapes"]:
            centre = shape.center()
            if pin["use"] != "SIGNAL":
                supply.append((pin["name"], pin["direction"].lower(), "straps", layer, centre.x, centre.y, None))
                continue
            found = edge_of(shape, edges, 2 * UNITS)
            if found is None:
                sys.exit(f"block_abstract: pin {pin['name']} lies on no edge of the outline")
            name, gap, along, low, high = found
            rows.append((pin["name"], pin["direction"].lower(), name, layer, centre.x, centre.y, along))
    order = ["west", "notch north", "notch east", "south", "east", "north", "notch south", "notch west"]
    rows.sort(key=lambda row: (order.index(row[2]), row[6]))
    supply.sort(key=lambda row: (row[0], row[5]))
    with open(out_path, "w") as handle:
        handle.write(f"# Pins of {outline_name(def_path)} in order along each edge, from the final DEF "
                     "(generated by scripts/block_abstract.py)\n")
        handle.write("# Positions are pin centres in um from the southwest corner of the bounding box. Along is "
                     "the distance from the west or south end of the edge.\n")
        handle.write("# Supply pins are the met5 straps over the block, one line each.\n")
        handle.write(f"{'pin':<18} {'direction':<9} {'edge':<12} {'layer':<6} {'x':>10} {'y':>10} {'along':>10}\n")
        for name, direction, edge, layer, x, y, along in rows + supply:
            along_text = "-" if along is None else microns(along)
            handle.write(f"{name:<18} {direction:<9} {edge.replace(' ', '_'):<12} {layer:<6} "
                         f"{microns(x):>10} {microns(y):>10} {along_text:>10}\n")
    print(f"block_abstract: wrote {out_path} with {len(rows)} signal pins and {len(supply)} supply straps")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "lef":
        write_lef(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "pins":
        write_pins(*sys.argv[2:])
    else:
        sys.exit(__doc__)
