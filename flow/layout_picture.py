#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : placement density picture of a DEF
# ============================================================================
# layout_picture.py OUT.png IN.def LEF...
import re
import struct
import sys
import zlib

png_path, def_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
pixels = 640

# Cell sizes
sizes = {}
for path in lef_paths:
    name = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))

# Die and components
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
place = re.compile(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

scale = pixels / max(die[2] - die[0], die[3] - die[1])
density = [[0.0] * pixels for _ in range(pixels)]
macro = [[False] * pixels for _ in range(pixels)]
for entry in section.split(";"):
    match = place.search(entry)
    if not match or match.group(1) not in sizes:
        continue
    master = match.group(1)
    width, height = sizes[master]
    if match.group(4) in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = (int(match.group(2)) / units - die[0]) * scale
    bottom = (int(match.group(3)) / units - die[1]) * scale
    area = width * height * scale * scale
    is_macro = master.startswith("fake")
    if is_macro:
        for row in range(int(bottom), min(pixels, int(bottom + height * scale) + 1)):
            for column in range(int(left), min(pixels, int(left + width * scale) + 1)):
                macro[pixels - 1 - row][column] = True
    elif 0 <= int(left) < pixels and 0 <= int(bottom) < pixels:
        density[pixels - 1 - int(bottom)][int(left)] += area

# Colours: macros orange, cell density from dark to light blue
rows = []
for row in range(pixels):
    line = bytearray(b"\x00")
    for column in range(pixels):
        if macro[row][column]:
            line += bytes((230, 140, 40))
        else:
            fill = min(1.0, density[row][column])
            line += bytes((int(20 + 60 * fill), int(20 + 140 * fill), int(40 + 215 * fill)))
    rows.append(bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels, pixels, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))
