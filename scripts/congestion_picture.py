"""Map of a global route's overflow over the placed cells: congestion_picture.py DEF REPORT PNG LEF..."""

import re
import struct
import sys
import zlib

WIDTH = 1400


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    outline = []
    cells = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    master = match.group(2)
                    width, height = sizes.get(master, (0.46, 2.72))
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    cells.append((x, y, width, height, width * height > 10000.0))
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return outline, cells


def read_report(path):
    gcells = []
    usage = capacity = None
    with open(path) as report:
        for line in report:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and usage is not None:
                box = tuple(float(v) for v in match.groups())
                gcells.append((box, capacity, usage))
                usage = capacity = None
    return gcells


def inside(outline, x, y):
    count = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            count += 1
    return count % 2 == 1


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, png_path = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    outline, cells = read_def(def_path, sizes)
    gcells = read_report(report_path)
    die_width = max(x for x, _ in outline)
    die_height = max(y for _, y in outline)
    scale = WIDTH / die_width
    width = WIDTH
    height = int(die_height * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, height - 1 - int(y2 * scale)), min(height, height - int(y1 * scale))):
            start = max(0, int(x1 * scale))
            end = min(width, int(x2 * scale) + 1)
            pixels[(row * width + start) * 3:(row * width + end) * 3] = bytes(colour) * (end - start)

    # Core in dark grey, cell area per pixel in lighter grey
    for row in range(height):
        for column in range(width):
            if inside(outline, (column + 0.5) / scale, (height - row - 0.5) / scale):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x28\x28\x28"
    density = [0.0] * (width * height)
    for x, y, cell_width, cell_height, is_macro in cells:
        if not is_macro:
            column = min(width - 1, int((x + cell_width / 2) * scale))
            row = min(height - 1, height - 1 - int((y + cell_height / 2) * scale))
            density[row * width + column] += cell_width * cell_height
    pixel_area = (1.0 / scale) ** 2
    for index, area in enumerate(density):
        if area > 0:
            level = 60 + int(140 * min(1.0, area / pixel_area))
            pixels[index * 3:index * 3 + 3] = bytes((level, level, level))
    for x, y, cell_width, cell_height, is_macro in cells:
        if is_macro:
            fill(x, y, x + cell_width, y + cell_height, (70, 90, 150))

    # Overflow, from yellow at one track to red at ten or more
    overflow = {}
    for box, capacity, usage in gcells:
        overflow[box] = overflow.get(box, 0) + usage - capacity
    for (x1, y1, x2, y2), over in overflow.items():
        share = min(1.0, max(0.0, (over - 1) / 9.0))
        fill(x1, y1, x2, y2, (255, int(230 * (1 - share)), 0))
    write_png(png_path, pixels, width, height)
    print(f"{len(overflow)} overflowing gcells, {sum(overflow.values())} tracks over, "
          f"{len(cells)} components, picture {width} x {height}")


if __name__ == "__main__":
    main()
