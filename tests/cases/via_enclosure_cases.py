#!/usr/bin/env python3
"""Writes the test layouts of scripts/check_via_enclosure.py.

usage: via_enclosure_cases.py GOOD_GDS BAD_GDS

Both hold a cut on every layer V2 to V8 inside wide metal. The good layout
adds a V7 at the end of a 32-nm M7 line with 11 nm of M7 beyond it, and a V8
in the corner of an M9 strap, 10 nm from its side and 20 nm from its end,
which pass. The bad layout
adds the same cuts flush with the line's end, as a grid via drawn to the end
of an M7 riser is, and a V7 with 10 nm beyond it: two V7.M7.EN.1 misses and
one V8.M9.EN.2 miss.
"""
import sys

import klayout.db as db

LAYERS = {"M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
          "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}


def write(path, end_beyond_v7, extra_v7, end_beyond_v8):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("via_enclosure_case")

    def box(name, x1, y1, x2, y2):
        # coordinates in nm
        layer = layout.layer(LAYERS[name], 0)
        top.shapes(layer).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))

    # a cut on each layer, well inside both metals
    for n in range(2, 9):
        x = 2000 * n
        box(f"M{n}", x - 200, -200, x + 200, 200)
        box(f"M{n + 1}", x - 200, -200, x + 200, 200)
        box(f"V{n}", x - 16, -16, x + 16, 16)
    # V7 at the end of a 32-nm M7 line under a 2-um M8 strap
    box("M8", 20000, 1000, 24000, 3000)
    box("M7", 20984, 0, 21016, 2000 + 16 + end_beyond_v7)
    box("V7", 20984, 2000 - 16, 21016, 2000 + 16)
    if extra_v7 is not None:
        box("M7", 22984, 0, 23016, 2000 + 16 + extra_v7)
        box("V7", 22984, 2000 - 16, 23016, 2000 + 16)
    # V8 in the corner of a 1.5-um M9 strap, 10 nm from its side
    box("M9", 30000, 0, 31500, 2000 + 20 + end_beyond_v8)
    box("M8", 29000, 1000, 32500, 3000)
    box("V8", 30010, 2000 - 20, 30050, 2000 + 20)
    layout.write(path)


def main():
    good, bad = sys.argv[1:3]
    write(good, 11, None, 20)
    write(bad, 0, 10, 0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
