# ==============================================================================
# placement_picture.py    Placement picture with cells coloured by unit
# ==============================================================================

# Run as: openroad -python -exit scripts/placement_picture.py DATABASE PICTURE

import re
import struct
import sys
import zlib

import klayout.db as kdb
import odb

database, picture = sys.argv[1], sys.argv[2]
scale = 3

units = [
    ("entry array", r"^u_entry_array", (60, 120, 230)),
    ("lane input", r"^u_lane_input", (230, 120, 40)),
    ("entry queue and RFO", r"^(u_entry_queue|u_rfo_control)", (150, 80, 200)),
    ("write steer", r"^u_write_steer", (240, 200, 40)),
    ("column ports", r"^g_column", (60, 180, 90)),
    ("fill and drain", r"^(u_fill|u_drain)", (220, 50, 60)),
    ("MBIST", r"^u_mbist", (120, 200, 220)),
    ("AXI, TAP, clocks", r"^(u_axi|u_tap|u_clock_reset)", (200, 120, 160)),
]
other = (150, 150, 150)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
pixels = [[(0, 0, 0)] * width for _ in range(height)]

def fill(box, colour, outline=False):
    x0 = int(box.xMin() / dbu * scale)
    x1 = min(width - 1, int(box.xMax() / dbu * scale))
    y0 = int(box.yMin() / dbu * scale)
    y1 = min(height - 1, int(box.yMax() / dbu * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if not outline or x in (x0, x1) or y in (y0, y1):
                pixels[height - 1 - y][x] = colour

# Gates take the unit of the registers that they feed, the units taken in
# the order of the table, so the lookup logic counts as the entry array's.
insts = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
unit_of = {}
for index, (label, pattern, rgb) in enumerate(units):
    queue = [inst for inst in insts if re.search(pattern, inst.getName().replace("\\", ""))]
    for inst in queue:
        unit_of.setdefault(inst.getName(), index)
    while queue:
        inst = queue.pop()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() != "SIGNAL":
                continue
            for driver in net.getITerms():
                source = driver.getInst()
                master = source.getMaster()
                if not driver.isOutputSignal() or source.getName() in unit_of:
                    continue
                if master.isSequential() or master.isBlock():
                    continue
                unit_of[source.getName()] = index
                queue.append(source)

coloured = 0
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in insts:
    index = unit_of.get(inst.getName())
    if index is not None:
        coloured += 1
    fill(inst.getBBox(), other if index is None else units[index][2])
for box in macros:
    fill(box, (255, 255, 255), outline=True)

# Lookup loop window from the flow settings
settings = open("flow/settings.tcl").read()
window = re.search(r"set loop_window\s+\{([0-9. ]+)\}", settings)
if not window:
    sys.exit("placement_picture: no loop_window in flow/settings.tcl")
x0, y0, x1, y1 = (float(value) for value in window.group(1).split())
box = odb.Rect(int(x0 * dbu), int(y0 * dbu), int(x1 * dbu), int(y1 * dbu))
fill(box, (255, 255, 255), outline=True)
if not coloured:
    sys.exit("placement_picture: no cell matched a unit")

# Legend below the placement, one row a colour
glyphs = kdb.TextGenerator.default_generator()
row_height = 16
entries = [(label, rgb) for label, _, rgb in units] + [("other cells", other),
           ("macros and loop window (outlines)", (255, 255, 255))]
legend = [[(0, 0, 0)] * width for _ in range(row_height * len(entries) + 8)]
for row, (label, rgb) in enumerate(entries):
    top = 6 + row * row_height
    for y in range(top, top + 10):
        for x in range(6, 16):
            legend[y][x] = rgb
    text = glyphs.text(label, 0.001, 1.0)
    size = text.bbox().height() or 1
    step = size / 10.0
    for polygon in text.each():
        box = polygon.bbox()
        for y in range(int(box.bottom / step), int(box.top / step) + 1):
            for x in range(int(box.left / step), int(box.right / step) + 1):
                column, line = 22 + x, top + 9 - y
                if column < width and 0 <= line < len(legend) and \
                        polygon.inside(kdb.Point(int((x + 0.5) * step), int((y + 0.5) * step))):
                    legend[line][column] = (230, 230, 230)
pixels += legend
height = len(pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

rows = b"".join(b"\x00" + b"".join(bytes(p) for p in line) for line in pixels)
with open(picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print("placement_picture: %d cells coloured by unit, %s" % (coloured, picture))
