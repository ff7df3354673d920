import re
import sys
import struct
import zlib

import odb

colors = {
    "u_link_in": (230, 159, 0),
    "u_vrf": (213, 94, 0),
    "u_setup": (0, 114, 178),
    "u_dispatch": (204, 121, 167),
    "u_lane0": (0, 158, 115),
    "u_lane1": (86, 180, 233),
    "u_rob": (240, 228, 66),
    "u_cfg": (120, 120, 120),
}
other = (60, 60, 60)
macro_color = (170, 170, 170)

# flow kinds as the size table names them
kind_colors = {
    "hold": (136, 34, 85),
    "clock": (0, 0, 0),
    "clones": (0, 0, 0),
    "placement": (51, 34, 136),
    "ports": (51, 34, 136),
    "repair": (51, 34, 136),
    "eco_ports": (51, 34, 136),
    "glue": (153, 153, 51),
}
color_names = {
    (230, 159, 0): "orange",
    (213, 94, 0): "vermillion",
    (0, 114, 178): "blue",
    (204, 121, 167): "reddish purple",
    (0, 158, 115): "bluish green",
    (86, 180, 233): "sky blue",
    (240, 228, 66): "yellow",
    (120, 120, 120): "grey",
    (60, 60, 60): "dark grey",
    (170, 170, 170): "light grey",
    (136, 34, 85): "wine",
    (0, 0, 0): "black",
    (51, 34, 136): "indigo",
    (153, 153, 51): "olive",
}

# same cells as the size table counts
left_out = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_units(path):
    units = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"LAYOUT PICTURE FAIL: unparsed line {number} of {path}: {line.rstrip()}")
            if fields[0] in units:
                sys.exit(f"LAYOUT PICTURE FAIL: {fields[0]} listed twice in {path}")
            units[fields[0]] = fields[1]
    if not units:
        sys.exit(f"LAYOUT PICTURE FAIL: no cells in {path}")
    return units


def unit_color(unit):
    if unit in colors:
        return colors[unit]
    if unit in kind_colors:
        return kind_colors[unit]
    return other


if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -python layout_picture.py <odb> <png> [units file]")
database_path, image_path = sys.argv[1], sys.argv[2]
units = read_units(sys.argv[3]) if len(sys.argv) == 4 else None
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
width = 800
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray([255, 255, 255] * width * height)


def fill(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(width, x1)):
            index = (y * width + x) * 3
            pixels[index:index + 3] = bytes(color)


painted = {}
missing = []
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), macro_color)
        macros += 1
        continue
    if units is None:
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = inst.getName().split(".")[0].split("/")[0]
        fill(inst.getBBox(), colors.get(unit, other))
        continue
    if master.getType() != "CORE" or left_out.match(master.getName()):
        continue
    unit = units.get(inst.getName())
    if unit is None:
        missing.append(inst.getName())
        continue
    fill(inst.getBBox(), unit_color(unit))
    painted[unit] = painted.get(unit, 0) + 1

# a units file written for another database fails here
if units is not None:
    if missing:
        sys.exit(f"LAYOUT PICTURE FAIL: {len(missing)} cells of {database_path} missing from {sys.argv[3]}: "
                 + ", ".join(missing[:20]))
    stale = len(units) - sum(painted.values())
    if stale:
        sys.exit(f"LAYOUT PICTURE FAIL: {stale} cells of {sys.argv[3]} not found in {database_path}")

write_png(image_path, width, height, pixels)
print(f"wrote {image_path} ({width} x {height})")

# legend
if units is not None:
    order = [unit for unit in colors if unit in painted]
    order += sorted(unit for unit in painted if unit not in colors and unit not in kind_colors)
    order += [kind for kind in kind_colors if kind in painted]
    for unit in order:
        color = unit_color(unit)
        print(f"{unit:22} {color_names[color]:15} {str(color):16} {painted[unit]:7,} cells")
    if macros:
        print(f"{'macros':22} {color_names[macro_color]:15} {str(macro_color):16} {macros:7,} blocks")
