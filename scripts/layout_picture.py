# Small layout picture of a placed database, cells coloured by unit
#
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG [WIDTH_PIXELS]

import struct
import sys
import zlib

import numpy
import odb

PALETTE = [
    (220, 80, 60), (60, 140, 220), (90, 180, 90), (230, 170, 40), (160, 90, 200),
    (40, 190, 190), (200, 110, 150), (130, 130, 60), (90, 90, 160), (180, 140, 110),
]
MACRO = (150, 150, 150)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def name_unit(inst):
    name = inst.getName()
    return name.split(".")[0].split("/")[0] if name.startswith("u_") else "glue"


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 600
scale = width_pixels / die.dx()
height_pixels = max(1, int(die.dy() * scale))
image = numpy.full((height_pixels, width_pixels, 3), BACKGROUND, dtype=numpy.uint8)

# Flat synthesis keeps unit names on registers only, so each other cell takes
# the unit of the cells it shares a net with, a few rounds outwards.
units = {}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
for inst in cells:
    if name_unit(inst) != "glue":
        units[inst.getName()] = name_unit(inst)
for _ in range(8):
    found = {}
    for inst in cells:
        if inst.getName() in units:
            continue
        votes = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 40:
                continue
            for other in net.getITerms():
                unit = units.get(other.getInst().getName())
                if unit:
                    votes[unit] = votes.get(unit, 0) + 1
        if votes:
            found[inst.getName()] = max(votes, key=votes.get)
    if not found:
        break
    units.update(found)


def unit_of(inst):
    return units.get(inst.getName(), "glue")


# Units by cell count, largest first, so the colours stay stable
counts = {}
for inst in cells:
    counts[unit_of(inst)] = counts.get(unit_of(inst), 0) + 1
colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(sorted(counts, key=lambda u: -counts[u]))}


def paint(box, colour, fill=True):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    if fill:
        image[y0:y1, x0:x1] = colour
    else:
        image[y0:y1, x0] = colour
        image[y0:y1, x1 - 1] = colour
        image[y0, x0:x1] = colour
        image[y1 - 1, x0:x1] = colour


# Fill and taps are left white
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), MACRO)
        paint(inst.getBBox(), OUTLINE, fill=False)
for inst in cells:
    paint(inst.getBBox(), colours[unit_of(inst)])

paint(die, OUTLINE, fill=False)
write_png(sys.argv[2], image)
for unit, colour in colours.items():
    print(f"{unit}: rgb{colour}, {counts[unit]} cells")
