#!/usr/bin/env python3
"""usage: eco_picture.py FINAL.def OUT.png [PATTERN ...]

Draws the placed cells of a DEF at 4 pixels a micron: standard cells in grey, macros in
blue and the cells whose names match a pattern in red, three pixels a side."""
import fnmatch
import os
import re
import struct
import sys
import zlib

SCALE = 4.0
COLOURS = {
    "background": (255, 255, 255),
    "cell": (190, 190, 190),
    "macro": (120, 150, 210),
    "added": (220, 30, 30),
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not match:
        sys.exit("eco_picture: no DIEAREA in %s" % path)
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = component.search(entry.replace("\n", " "))
        if match:
            name, master, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    design, output = sys.argv[1], sys.argv[2]
    patterns = sys.argv[3:]
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [os.path.join(flow, "platforms/asap7/lef", name + ".lef")
            for name in ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")]
    sizes = read_lef_sizes(lefs)
    die, cells = read_def(design)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    added = []
    for name, master, x, y in cells:
        px = int((x - die[0]) * SCALE)
        py = int((y - die[1]) * SCALE)
        if master in sizes:
            w, h = sizes[master]
            paint(px, py, px + int(w * SCALE), py + int(h * SCALE), COLOURS["macro"])
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            added.append((px, py))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            paint(px, py, px, py, COLOURS["cell"])
    for px, py in added:
        paint(px - 1, py - 1, px + 1, py + 1, COLOURS["added"])
    if patterns and not added:
        sys.exit("eco_picture: no cell matches %s" % " ".join(patterns))
    write_png(output, width, height, pixels)
    print("eco_picture: %d cells, %d marked, %d x %d pixels" % (len(cells), len(added), width, height))


if __name__ == "__main__":
    main()
