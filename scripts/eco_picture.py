"""Picture of an ECO level's final layout: die, macros, standard cells in grey, and the cells that the
ECO added (fill aside) in red."""
import argparse
import struct
import sys
import zlib

import def_reader

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("changes", help="changes.txt of the ECO's routing stage")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

try:
    units, die, _ = def_reader.header(arguments.def_file)
    components = def_reader.components(arguments.def_file)
    # changes.txt writes names as Tcl words: an escaped name stands in braces there and bare in the DEF
    added = {line.split()[1].strip("{}") for line in open(arguments.changes) if line.startswith("added ")
             and "FILLER" not in line and "DECAP" not in line}
except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
    print(f"eco picture FAIL: {error}")
    sys.exit(1)
if not added:
    print("eco picture FAIL: no added cell in the changes")
    sys.exit(1)

scale = arguments.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(0, 0, 0)] * arguments.width for _ in range(height)]


def box(x, y, w, h, colour):
    x0, y0 = int((x - die[0]) * scale), int((die[3] - y - h) * scale)
    for row in range(max(0, y0), min(height, y0 + max(1, int(h * scale)))):
        for col in range(max(0, x0), min(arguments.width, x0 + max(1, int(w * scale)))):
            pixels[row][col] = colour


marked = 0
for name, master, x, y, _ in components:
    if name in added:
        continue
    if not master.startswith(("FILLER", "DECAP", "TAP")) and not master.startswith("fakeram"):
        box(x, y, 0.3 * units, 0.27 * units, (90, 90, 90))
for name, master, x, y, _ in components:
    if name in added:
        box(x - 1.0 * units, y - 1.0 * units, 2.0 * units, 2.0 * units, (255, 40, 40))
        marked += 1

raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", arguments.width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"eco picture: {marked} added cells marked of {len(added)}")
if marked != len(added):
    print("eco picture FAIL: added cells missing from the DEF")
    sys.exit(1)
