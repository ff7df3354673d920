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


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database_path, image_path = sys.argv[1], sys.argv[2]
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


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), macro_color)
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    unit = inst.getName().split(".")[0].split("/")[0]
    fill(inst.getBBox(), colors.get(unit, other))

write_png(image_path, width, height, pixels)
print(f"wrote {image_path} ({width} x {height})")
