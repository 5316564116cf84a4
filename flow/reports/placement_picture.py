"""Draw the placed block as a PNG: SRAMs grey, cells coloured by unit, pins black.

openroad -python -exit flow/reports/placement_picture.py PLACED.odb OUT.png
"""
import re
import struct
import sys
import zlib

import numpy
import odb

COLOURS = {"g_lane[0]": (230, 80, 60), "g_lane[1]": (240, 150, 40), "g_lane[2]": (60, 140, 220),
           "g_lane[3]": (70, 190, 200), "u_estimator": (120, 180, 70), "u_perfusion": (170, 90, 200),
           "u_result_port": (220, 60, 160), "u_apb": (120, 120, 40), "u_stream_in": (30, 100, 40)}
OTHER = (150, 150, 150)
SCALE = 2.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / dbu / SCALE) + 1
height = int((die.yMax() - die.yMin()) / dbu / SCALE) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) / dbu / SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu / SCALE))
    y0 = int((box.yMin() - die.yMin()) / dbu / SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu / SCALE))
    image[height - y1:height - y0, x0:x1] = colour


for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (90, 90, 90))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    name = inst.getName().replace("\\", "")
    colour = next((c for prefix, c in COLOURS.items() if name.startswith(prefix)), OTHER)
    fill(inst.getBBox(), colour)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() != "TopMetal1":
                fill(box, (0, 0, 0))

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
print(f"{sys.argv[2]}: {width} x {height} pixels at {SCALE} um a pixel")
