# Placement picture: standard cells coloured by unit, macros grey.
# Usage: openroad -python -exit flow/scripts/layout_picture.py DATABASE.odb OUT.png [WIDTH]
import struct
import sys
import zlib

import numpy as np
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

colours = {
    "u_front": (230, 159, 0),
    "u_sync": (86, 180, 233),
    "u_burst": (0, 158, 115),
    "u_grade": (240, 228, 66),
    "u_map": (0, 114, 178),
    "u_rewrite": (213, 94, 0),
    "u_cmd": (204, 121, 167),
    "u_host": (255, 255, 255),
    "u_command_fifo": (170, 170, 255),
    "u_response_fifo": (170, 170, 255),
}
other_colour = (110, 110, 110)
macro_colour = (70, 70, 70)

image = np.zeros((height, width, 3), dtype=np.uint8)
image[:, :] = (20, 20, 20)

# Macros first, cells on top
instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for inst in instances:
    master = inst.getMaster()
    if master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    if master.isBlock():
        colour = macro_colour
    else:
        colour = colours.get(inst.getName().split(".")[0], other_colour)
    image[max(0, y0):y1, max(0, x0):x1] = colour

# PNG writer
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", header))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"wrote {picture_path} ({width} x {height})")
