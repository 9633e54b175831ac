# Picture of the grade ECO: the whole block, and the ECO's corner of it with
# its cells and the wires of its nets.
# Usage: openroad -python -exit flow/scripts/eco_picture.py DATABASE.odb NETS OUT.png [WIDTH]
import struct
import sys
import zlib

import numpy as np
import odb

database_path, nets_path, picture_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 480
prefix = "eco_grade_"

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()

eco_insts = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
if not eco_insts:
    sys.exit(f"eco_picture: no cell named {prefix}* in {database_path}")
with open(nets_path) as handle:
    net_names = [line.strip() for line in handle if line.strip()]
nets = [block.findNet(name) for name in net_names]
missing = [name for name, net in zip(net_names, nets) if net is None]
if missing:
    sys.exit(f"eco_picture: nets not in the database: {missing[:5]}")

# Window around the ECO cells
margin = 30 * block.getDbUnitsPerMicron()
boxes = [inst.getBBox() for inst in eco_insts]
window = (min(b.xMin() for b in boxes) - margin, min(b.yMin() for b in boxes) - margin,
          max(b.xMax() for b in boxes) + margin, max(b.yMax() for b in boxes) + margin)


def panel(area, size, mark):
    x_min, y_min, x_max, y_max = area
    scale = size / (x_max - x_min)
    height = int((y_max - y_min) * scale) + 1
    image = np.zeros((height, size, 3), dtype=np.uint8)
    image[:, :] = (20, 20, 20)

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = int((x0 - x_min) * scale) - grow
        right = max(left + 1, int((x1 - x_min) * scale)) + grow
        top = height - max(1, int((y1 - y_min) * scale)) - grow
        bottom = height - int((y0 - y_min) * scale) + grow
        image[max(0, top):max(0, bottom), max(0, left):max(0, right)] = colour

    for inst in sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock()):
        master = inst.getMaster()
        if master.isFiller() or master.getType() == "CORE_WELLTAP" or inst.getName().startswith(prefix):
            continue
        box = inst.getBBox()
        if box.xMax() < x_min or box.xMin() > x_max or box.yMax() < y_min or box.yMin() > y_max:
            continue
        colour = (70, 70, 70) if master.isBlock() else (120, 120, 120)
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

    # Wires of the ECO's nets, from their path points
    if mark == 0:
        for net in nets:
            wire = net.getWire()
            if wire is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            previous = None
            code = decoder.next()
            while code != odb.dbWireDecoder.END_DECODE:
                if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE):
                    previous = None
                elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    point = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                    if previous is not None:
                        fill(min(previous[0], point[0]), min(previous[1], point[1]),
                             max(previous[0], point[0]), max(previous[1], point[1]), (86, 180, 233))
                    previous = point
                code = decoder.next()

    for box in boxes:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (230, 40, 40), grow=mark)
    return image


overview = panel((die.xMin(), die.yMin(), die.xMax(), die.yMax()), width, 2)
detail = panel(window, width, 0)

# Window outline on the overview
scale = width / die.dx()
left = int((window[0] - die.xMin()) * scale)
right = int((window[2] - die.xMin()) * scale)
top = overview.shape[0] - int((window[3] - die.yMin()) * scale)
bottom = overview.shape[0] - int((window[1] - die.yMin()) * scale)
for row in (max(0, top), min(overview.shape[0] - 1, bottom)):
    overview[row, max(0, left):min(width, right)] = (255, 255, 255)
for column in (max(0, left), min(width - 1, right)):
    overview[max(0, top):min(overview.shape[0], bottom), column] = (255, 255, 255)

height = max(overview.shape[0], detail.shape[0])
image = np.zeros((height, 2 * width + 8, 3), dtype=np.uint8)
image[:overview.shape[0], :width] = overview
image[:detail.shape[0], width + 8:] = detail

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", image.shape[1], height, 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", header))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"wrote {picture_path} ({image.shape[1]} x {height}), {len(eco_insts)} ECO cells, {len(nets)} nets")
