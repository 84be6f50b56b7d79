#!/usr/bin/env python3
# ============================================================================
# make_edge_case.py
# Hand-made layouts for the edge DRC check
# ============================================================================

# A top cell nith_pol holds one copy of a cell pol_part, 60 x 40 um with a
# core 10 um inside its outline. The copy fills its own die margin on
# Metal2; the top routes one Metal2 wire through that margin. In the bad
# case the wire passes 0.3 um from a fill square, which breaks the
# Metal(n):filler space to Metal(n) of 0.42 um (M2Fil.c; the kit's layout
# rules, section 5.18): one marker, between x 125 and 128 at y 137.15. In
# the legal case the gap is 1.0 um; the noblock case holds the top's wire
# alone. Every shape is legal on its own: lines 0.4 um wide and 36 um long
# at 2 um pitch, fill squares 3 um wide and 4 um apart, the wire 0.2 um
# wide and 40 um long.

import argparse

import klayout.db as kdb

# Layers in the kit's layer map
METAL2 = (10, 0)
METAL2_FILL = (10, 22)
OUTLINE = (189, 4)

# Partition in its own coordinates (um): outline, core lines, margin fill.
# One fill square stands 1 um nearer the outline than the others.
PART_BOX = (0, 0, 60, 40)
CORE_LINES = [(12, 12 + 2 * row, 48, 12.4 + 2 * row) for row in range(8)]
MARGIN_FILL = [(x, 3 if x == 25 else 4, x + 3, 6 if x == 25 else 7)
               for x in (11, 18, 25, 32, 39, 46)]

# The copy stands mirrored about the x axis with its outline at
# (100, 100) to (160, 140) in the top: (x, y) goes to (x + 100, 140 - y).
# The fill row then lies in the copy's upper margin, the near square at
# x 125 to 128, y 134 to 137, the others 1 um lower.
PLACEMENT = kdb.DCplxTrans(1.0, 0.0, True, 100.0, 140.0)

# Top wire through the margin above the fill row, by gap to the near
# square (um); the other squares stand 1 um farther
WIRE_X = (110.0, 150.0)
WIRE_WIDTH = 0.2
FILL_TOP = 137.0
GAPS = {"bad": 0.3, "legal": 1.0, "noblock": 1.0}


def main():
    parser = argparse.ArgumentParser(description="Write an edge DRC test layout")
    parser.add_argument("gds", help="output GDS")
    parser.add_argument("--case", choices=sorted(GAPS), default="bad",
                        help="bad: wire 0.3 um from the fill; legal: 1.0 um; "
                             "noblock: the top's wire without the partition copy")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    metal2 = layout.layer(*METAL2)
    fill = layout.layer(*METAL2_FILL)
    outline = layout.layer(*OUTLINE)

    top = layout.create_cell("nith_pol")
    if args.case != "noblock":
        part = layout.create_cell("pol_part")
        part.shapes(outline).insert(kdb.DBox(*PART_BOX))
        for box in CORE_LINES:
            part.shapes(metal2).insert(kdb.DBox(*box))
        for box in MARGIN_FILL:
            part.shapes(fill).insert(kdb.DBox(*box))
        top.insert(kdb.DCellInstArray(part.cell_index(), PLACEMENT))

    bottom = FILL_TOP + GAPS[args.case]
    top.shapes(metal2).insert(kdb.DBox(WIRE_X[0], bottom, WIRE_X[1], bottom + WIRE_WIDTH))
    layout.write(args.gds)


if __name__ == "__main__":
    main()
