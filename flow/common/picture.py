# Placed layout picture

import re
import struct
import zlib

# Read cell sizes from the LEF views and placements from the DEF
# Instances are taken from the DEF text, because klayout's LEF/DEF reader
# left the ASAP7 masters empty.
sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_words = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
die = [float(word) / units for word in die_words]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placements = re.findall(r"- \S+ (\S+).*?(?:PLACED|FIXED) \( (\S+) (\S+) \) (\w+)", components, re.S)

# Paint blocks and macros grey and standard cells red on white
# The boxes are rasterized here, so no display is needed.
columns = int(width)
rows = int(height)
scale = min(columns / (die[2] - die[0]), rows / (die[3] - die[1]))
pixels = [bytearray(b"\xff\xff\xff" * columns) for _ in range(rows)]


def paint(master, x, y, orientation, colour):
    width_um, height_um = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    left = int((float(x) / units - die[0]) * scale)
    right = max(left + 1, int((float(x) / units + width_um - die[0]) * scale))
    bottom = int((float(y) / units - die[1]) * scale)
    top_row = max(bottom + 1, int((float(y) / units + height_um - die[1]) * scale))
    for y in range(max(bottom, 0), min(top_row, rows)):
        line = pixels[rows - 1 - y]
        for x in range(max(left, 0), min(right, columns)):
            line[3 * x:3 * x + 3] = colour


for master, x, y, orientation in placements:
    if master == "dict_lane" or master.startswith("fake"):
        paint(master, x, y, orientation, b"\xb8\xb8\xb8")
for master, x, y, orientation in placements:
    if "_ASAP7_75t_" in master and not master.startswith("TAPCELL"):
        paint(master, x, y, orientation, b"\xc0\x20\x20")

# Frame the die
for y in range(rows):
    for x in (0, columns - 1):
        pixels[y][3 * x:3 * x + 3] = b"\x40\x40\x40"
for x in range(columns):
    for y in (0, rows - 1):
        pixels[y][3 * x:3 * x + 3] = b"\x40\x40\x40"

# Write PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(line) for line in pixels)
with open(image, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print("Picture written to " + image)
