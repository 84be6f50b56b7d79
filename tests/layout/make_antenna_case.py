#!/usr/bin/env python3
# ============================================================================
# make_antenna_case.py
# Hand-made gate antenna layouts for the strict antenna check
# ============================================================================
"""Writes one GDS of a named case: a top cell antenna_case holding one
sg13g2_inv_1 of the kit's standard-cell library, its input pin A joined by a
Via1 to a Metal2 wire. The cells are read from the kit's GDS at run time
($PDK_ROOT, or --cells) and copied into the case's file.

    $PYTHON_EXE tests/layout/make_antenna_case.py CASE OUT.gds

Cases (ratios are the cumulative metal area over the gate area, the gate of
sg13g2_inv_1 being 0.13 x (0.74 + 1.12) = 0.2418 um2; the kit's deck gives
the ratios named here):
    long       a 400 um wire, ratio 331.5, no diode
    short      a 20 um wire, ratio about 17 (no marker)
    marginal   a 252 um wire, ratio 209.1: over the 200 of the layout rules
               but within the allowance of 220
    diode      the long wire, with an sg13g2_antennanp beside the gate whose
               pin A joins the wire through its own Via1
    bridge     the long wire, with the same diode joined to it only through
               a Metal3 bridge: the diode is not on the gate's net until Metal3
    copies     the long case as a cell antenna_block placed twice, the second
               mirrored about the x axis and moved to (100, 50), as partition
               copies are
"""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
CELLS_GDS = Path("ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
GATE_CELL = "sg13g2_inv_1"
DIODE_CELL = "sg13g2_antennanp"

# Drawing layers of the kit's layer map
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
TEXT = (63, 0)

# ----------------------------------------------------------------------------
# Geometry, in um
# ----------------------------------------------------------------------------
# sg13g2_inv_1 sits at the origin; its pin A is the Metal1 box
# (0.31, 1.52) to (0.625, 1.85). sg13g2_antennanp abuts it on the left at
# x = -1.44; its pin A is a Metal1 bar from x 0.38 to 0.63 of the cell, so
# from -1.06 to -0.81 here. Both pins are crossed by the row y = 1.685.
ROW_Y = 1.685
GATE_VIA_X = 0.4675
DIODE_X = -1.44
DIODE_VIA_X = -0.935
CUT = 0.19            # Via1 and Via2 are 0.19 um squares
WIRE = 0.20           # Metal2 and Metal3 width
END = 0.05            # metal past the last cut
BRIDGE_VIA_X = 1.5    # the bridge's Via2 on the long wire

LENGTHS = {"long": 400.0, "short": 20.0, "marginal": 252.0, "diode": 400.0, "bridge": 400.0,
           "copies": 400.0}
COPIES = [kdb.DTrans(kdb.DVector(0, 0)), kdb.DTrans(kdb.DTrans.M0, kdb.DVector(100, 50))]


def cut(x, y):
    half = CUT / 2
    return kdb.DBox(x - half, y - half, x + half, y + half)


def wire(x0, x1, y):
    return kdb.DBox(x0 - CUT / 2 - END, y - WIRE / 2, x1 + CUT / 2 + END, y + WIRE / 2)


def build(case, cells_gds):
    kit = kdb.Layout()
    kit.read(str(cells_gds))
    for name in (GATE_CELL, DIODE_CELL):
        if kit.cell(name) is None:
            raise SystemExit(f"make_antenna_case: no cell {name} in {cells_gds}")

    layout = kdb.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_case")
    top.shapes(layout.layer(*TEXT)).insert(kdb.DText(case, kdb.DTrans(kdb.DVector(0, 5))))
    # The cell that holds the gate and its wire
    holder = top
    if case == "copies":
        holder = layout.create_cell("antenna_block")
        for trans in COPIES:
            top.insert(kdb.DCellInstArray(holder.cell_index(), trans))

    def place(name, x):
        copied = layout.create_cell(name)
        copied.copy_tree(kit.cell(name))
        holder.insert(kdb.DCellInstArray(copied.cell_index(), kdb.DTrans(kdb.DVector(x, 0))))

    def shape(layer, box):
        holder.shapes(layout.layer(*layer)).insert(box)

    place(GATE_CELL, 0)
    length = LENGTHS[case]
    shape(VIA1, cut(GATE_VIA_X, ROW_Y))
    if case == "diode":
        # One wire from over the diode's pin to the end of the long run
        place(DIODE_CELL, DIODE_X)
        shape(VIA1, cut(DIODE_VIA_X, ROW_Y))
        shape(METAL2, wire(DIODE_VIA_X, GATE_VIA_X + length, ROW_Y))
    elif case == "bridge":
        # The diode's own Metal2 pad, 1.1 um off the wire's end, and a Metal3
        # bar from a Via2 on the pad to a Via2 on the wire
        place(DIODE_CELL, DIODE_X)
        shape(VIA1, cut(DIODE_VIA_X, ROW_Y))
        shape(METAL2, wire(DIODE_VIA_X, DIODE_VIA_X, ROW_Y))
        shape(METAL2, wire(GATE_VIA_X, GATE_VIA_X + length, ROW_Y))
        shape(VIA2, cut(DIODE_VIA_X, ROW_Y))
        shape(VIA2, cut(BRIDGE_VIA_X, ROW_Y))
        shape(METAL3, wire(DIODE_VIA_X, BRIDGE_VIA_X, ROW_Y))
    else:
        shape(METAL2, wire(GATE_VIA_X, GATE_VIA_X + length, ROW_Y))
    return layout


def main():
    parser = argparse.ArgumentParser(description="Write one gate antenna test layout")
    parser.add_argument("case", choices=sorted(LENGTHS), help="which layout")
    parser.add_argument("gds", help="output GDS")
    parser.add_argument("--cells", help="the kit's standard-cell GDS (default: under $PDK_ROOT)")
    args = parser.parse_args()

    if args.cells:
        cells_gds = Path(args.cells)
    elif os.environ.get("PDK_ROOT"):
        cells_gds = Path(os.environ["PDK_ROOT"]) / CELLS_GDS
    else:
        print("make_antenna_case: PDK_ROOT is not set and no --cells given")
        return 1
    if not cells_gds.is_file():
        print(f"make_antenna_case: no standard-cell GDS {cells_gds}")
        return 1
    build(args.case, cells_gds).write(args.gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
