#!/usr/bin/env python3
"""usage: wire_picture.py FINAL.def OUT.png X0 Y0 X1 Y1 NET ...

Draws the routed wires inside a window (um) of a DEF at 20 pixels a micron: the nets named
in colour, one colour each in the order given, and every other signal wire in light grey.
M4 and M6 run across, M3, M5 and M7 up, so the layer of each wire can be read from it."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import write_png  # noqa: E402

SCALE = 20.0
BACKGROUND = (255, 255, 255)
OTHER = (215, 215, 215)
PALETTE = [(220, 30, 30), (30, 90, 220), (20, 150, 60), (230, 140, 0), (140, 40, 170)]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_segments(entry, units):
    segments = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        words = part.split()
        if not words or not re.match(r"M\d$", words[0]) or "RECT" in part or "VIA" in part:
            continue
        x = y = None
        points = []
        for px, py in POINT.findall(part):
            x = x if px == "*" else int(px) / units
            y = y if py == "*" else int(py) / units
            points.append((x, y))
        for start, end in zip(points, points[1:]):
            segments.append((words[0], start, end))
    return segments


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    design, output = sys.argv[1], sys.argv[2]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
    named = [name.replace("\\", "") for name in sys.argv[7:]]
    with open(design) as file:
        text = file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(match.group(1)) if match else 1000.0
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]

    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(segment, colour, half):
        layer, (ax, ay), (bx, by) = segment
        left = int((min(ax, bx) - x0) * SCALE) - half
        right = int((max(ax, bx) - x0) * SCALE) + half
        low = int((min(ay, by) - y0) * SCALE) - half
        high = int((max(ay, by) - y0) * SCALE) + half
        for y in range(max(0, low), min(height, high + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, left), min(width, right + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    found = {}
    for entry in section.split(";")[:-1]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        segments = net_segments(entry, units)
        if name in named:
            found[name] = segments
        else:
            for segment in segments:
                paint(segment, OTHER, 0)
    missing = [name for name in named if name not in found]
    if missing:
        sys.exit("wire_picture: no net %s in %s" % (" ".join(missing), design))
    for index, name in enumerate(named):
        for segment in found[name]:
            paint(segment, PALETTE[index % len(PALETTE)], 1)
    write_png(output, width, height, pixels)
    print("wire_picture: %s, %d x %d pixels" % (
        ", ".join("%s %d segments" % (name, len(found[name])) for name in named), width, height))


if __name__ == "__main__":
    main()
