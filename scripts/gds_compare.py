#!/usr/bin/env python3
"""usage: gds_compare.py A.gds B.gds

Compares two GDSII streams record by record and prints, for each record type, how many
records differ. Exits 0 when the streams differ in nothing but the time stamps of BGNLIB
and BGNSTR, and 1 otherwise."""
import sys
from collections import Counter

NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
         0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
         0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
         0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
         0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING", 0x1A: "STRANS",
         0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x26: "ELFLAGS", 0x2A: "NODE",
         0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE"}
STAMPED = {"BGNLIB", "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            break
        kind = NAMES.get(data[at + 2], "0x%02x" % data[at + 2])
        yield kind, data[at + 4:at + length]
        if kind == "ENDLIB":
            break
        at += length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first = list(records(sys.argv[1]))
    second = list(records(sys.argv[2]))
    if len(first) != len(second):
        print("gds_compare: %d records against %d FAIL" % (len(first), len(second)))
        sys.exit(1)
    differing = Counter()
    for (kind_a, body_a), (kind_b, body_b) in zip(first, second):
        if kind_a != kind_b or body_a != body_b:
            differing[kind_a] += 1
    for kind, count in sorted(differing.items()):
        print("gds_compare: %s: %d records differ" % (kind, count))
    if set(differing) - STAMPED:
        print("gds_compare: %d records, differing beyond the time stamps FAIL" % len(first))
        sys.exit(1)
    print("gds_compare: %d records, equal but for the time stamps of %s PASS"
          % (len(first), " and ".join(sorted(differing)) or "none"))


if __name__ == "__main__":
    main()
