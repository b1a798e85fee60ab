#!/usr/bin/env python3
"""Via enclosure on at least two opposite sides, over the whole die.

The kit's rules Vn.Mm.EN (design rule manual; the flow's KLayout deck names
them so) ask that the metal below or above enclose each cut by at least E on
two opposite sides: left and right, or bottom and top. This check measures
every cut of the layout against the merged metal, both pairs of sides, at
the cut's line ends (short edges) as along its sides, and fails on any cut
that neither pair encloses. V1 by M1 is held to the 2 nm that every V1
needs; the 5 nm that the deck asks of V1 away from other cells' shapes is
not measured here.

usage: check_via_enclosure.py GDS REPORT [TOP_CELL]

It prints one line a rule with the cuts measured and missed, the first
places (cut centres in um) and 'VIA ENCLOSURE PASS' or 'VIA ENCLOSURE FAIL'.
A GDS that can't be read, a top cell that isn't one, or a layout with no
cut on V2 to V8 fails.
"""
import sys

import klayout.db as db

# rule, cut layer, metal layer (GDS layer numbers of the kit's map), E in nm
RULES = [
    ("V1.M1.EN.1", 21, 19, 2),
    ("V2.M2.EN.1", 25, 20, 5),
    ("V3.M3.EN.1", 35, 30, 5),
    ("V3.M4.EN.2", 35, 40, 11),
    ("V4.M4.EN.1", 45, 40, 11),
    ("V5.M5.EN.1", 55, 50, 11),
    ("V6.M6.EN.1", 65, 60, 11),
    ("V7.M7.EN.1", 75, 70, 11),
    ("V8.M8.EN.1", 85, 80, 20),
    ("V8.M9.EN.2", 85, 90, 20),
    ("V9.M9.EN.1", 95, 90, 20),
]
# cut layers that a routed block of this kit always has
REQUIRED_CUTS = {25, 35, 45, 55, 65, 75, 85}
PLACES = 20


def region(layout, cell, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    gds, report = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(gds)
    if len(sys.argv) == 4:
        top = layout.cell(sys.argv[3])
        if top is None:
            print(f"FAIL: no cell {sys.argv[3]} in {gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL: {len(tops)} top cells in {gds}, name one")
            return 1
        top = tops[0]
    dbu = layout.dbu
    lines = [f"via enclosure on two opposite sides, {gds}, top cell {top.name}, whole layout"]
    failed = False
    cuts_cache = {}
    metal_cache = {}
    for number in sorted(REQUIRED_CUTS):
        cuts = region(layout, top, number)
        if cuts.is_empty():
            lines.append(f"FAIL: no cut on layer {number}/0")
            failed = True
    for rule, cut_layer, metal_layer, enclosure_nm in RULES:
        if cut_layer not in cuts_cache:
            cuts = region(layout, top, cut_layer)
            cuts.merged_semantics = False
            cuts_cache[cut_layer] = cuts
        if metal_layer not in metal_cache:
            metal_cache[metal_layer] = region(layout, top, metal_layer).merged()
        cuts = cuts_cache[cut_layer]
        metal = metal_cache[metal_layer]
        e = int(round(enclosure_nm * 0.001 / dbu))
        if abs(e * dbu - enclosure_nm * 0.001) > 1e-9:
            lines.append(f"FAIL: {rule}: {enclosure_nm} nm is not on the layout's grid of {dbu} um")
            failed = True
            continue
        # each cut grown by E across one pair of sides must lie inside the
        # metal; sized(dx, dy, 2) grows the boxes in x or y alone
        across = cuts.sized(e, 0, 2)
        across.merged_semantics = False
        along = cuts.sized(0, e, 2)
        along.merged_semantics = False
        missed_across = across.not_inside(metal).sized(-e, 0, 2)
        missed_along = along.not_inside(metal).sized(0, -e, 2)
        missed = (missed_across & missed_along)
        missed.merged_semantics = True
        count = missed.count()
        total = cuts.count()
        places = []
        for polygon in missed.each_merged():
            box = polygon.bbox()
            places.append(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})")
            if len(places) >= PLACES:
                break
        status = "FAIL" if count else "pass"
        line = f"{status} {rule}: {total} cuts measured at {enclosure_nm} nm, {count} missed"
        if places:
            line += ", at " + "; ".join(places) + (" and more" if count > len(places) else "")
        lines.append(line)
        if count:
            failed = True
    lines.append("VIA ENCLOSURE FAIL" if failed else "VIA ENCLOSURE PASS")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
