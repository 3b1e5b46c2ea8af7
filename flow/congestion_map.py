import csv
import re
import struct
import sys
import zlib

if len(sys.argv) != 3:
    sys.exit("usage: congestion_map.py PREFIX OUT.png (reads PREFIX.txt and PREFIX.csv from congestion_map.tcl)")
prefix, image = sys.argv[1:]

# DIE AND MACROS
with open(prefix + ".txt") as summary:
    text = summary.read()
die_line = re.search(r"^die (\S+) (\S+) (\S+) (\S+) um$", text, re.M)
if die_line is None:
    sys.exit(f"congestion_map: no die line in {prefix}.txt")
die = [float(value) for value in die_line.groups()]
macros = [[float(value) for value in box] for box in re.findall(r"^macro \S+ (\S+) (\S+) (\S+) (\S+) um$", text, re.M)]

# WORST LAYER PER GCELL
worst = {}
overflow = set()
columns = set()
rows = set()
with open(prefix + ".csv", newline="") as table:
    for entry in csv.DictReader(table):
        x = float(entry["x_um"])
        y = float(entry["y_um"])
        capacity = float(entry["capacity"])
        usage = float(entry["usage"])
        columns.add(x)
        rows.add(y)
        if usage > capacity:
            overflow.add((x, y))
        # met1 usage counts the cells' own pins and rails, so it is left out of the shading
        if entry["layer"] == "met1":
            continue
        if capacity > 0:
            ratio = usage / capacity
        elif usage > 0:
            ratio = float("inf")
        else:
            continue
        worst[x, y] = max(worst.get((x, y), 0.0), ratio)
if not worst:
    sys.exit(f"congestion_map: no gcell in {prefix}.csv has routing capacity")
columns = sorted(columns)
rows = sorted(rows)

# PICTURE
# The worst of met2 to met4, white up to half full and orange when full; gcells over capacity on any layer are dark
# red. Macros block met1 to met4, so the gcells over them read as exactly full: they are painted grey, as are gcells
# without capacity on any layer.
height = 1000
scale = height / (die[3] - die[1])
width = round((die[2] - die[0]) * scale)
margin = 10
image_width = width + 2 * margin
image_height = height + 2 * margin
pixels = [bytearray(b"\xff" * 3 * image_width) for _ in range(image_height)]


def fill(x1, y1, x2, y2, colour):
    left, right = (min(max(margin + round((x - die[0]) * scale), 0), image_width) for x in (x1, x2))
    top, bottom = (min(max(margin + height - round((y - die[1]) * scale), 0), image_height) for y in (y2, y1))
    for row in pixels[top:bottom]:
        row[3 * left:3 * right] = bytes(colour) * (right - left)


def frame(x1, y1, x2, y2, colour, line):
    fill(x1, y1, x2, y1 + line, colour)
    fill(x1, y2 - line, x2, y2, colour)
    fill(x1, y1, x1 + line, y2, colour)
    fill(x2 - line, y1, x2, y2, colour)


for i, x in enumerate(columns):
    x_end = columns[i + 1] if i + 1 < len(columns) else die[2]
    for j, y in enumerate(rows):
        y_end = rows[j + 1] if j + 1 < len(rows) else die[3]
        ratio = worst.get((x, y))
        if ratio is None:
            colour = (215, 215, 215)
        else:
            fade = min(max(ratio - 0.5, 0.0) / 0.5, 1.0)
            colour = (255, round(255 - 100 * fade), round(255 - 255 * fade))
        fill(x, y, x_end, y_end, colour)

pixel = 1 / scale
for macro in macros:
    fill(*macro, (215, 215, 215))
    frame(*macro, (60, 60, 60), pixel)
# two pixels at least, so that a single gcell shows
for x, y in overflow:
    fill(x - pixel / 2, y - pixel / 2, x + 7 + pixel / 2, y + 7 + pixel / 2, (170, 0, 0))
frame(*die, (0, 0, 0), 2 * pixel)


# PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
header = struct.pack(">IIBBBBB", image_width, image_height, 8, 2, 0, 0, 0)
with open(image, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"congestion_map: {image}, {image_width} x {image_height} pixels, {len(columns)} x {len(rows)} gcells, {len(overflow)} over capacity")
