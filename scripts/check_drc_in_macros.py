#!/usr/bin/env python3
# ============================================================================
# check_drc_in_macros.py
# Do a DRC rule's markers all lie inside the kit's SRAM macros?
# ============================================================================
"""Reads sign-off's KLayout marker database and the GDS that it checked,
finds every instance of the kit's SRAM macros (also inside the partition
copies, in top coordinates), and passes only if every marker of each named
rule lies inside one of them. It stands in where sign-off checks the insides
of the kit's macros that sit inside a hardened block, which the block's own
run takes as black boxes.

    $PYTHON_EXE scripts/check_drc_in_macros.py --gds checked.gds \\
        --markers back.lyrdb --rule metal1_pin_Offgrid

A rule with no marker fails too, as does an unreadable file or a marker
without a position: nothing is passed unseen.
"""
import argparse
import re
import sys

import klayout.db as kdb
import klayout.rdb as rdb

SRAM = re.compile(r"RM_IHPSG13_(1P|2P)_\d+x\d+_c\d_bm_bist$")


def macro_boxes(layout, top):
    boxes = []

    def walk(cell, trans):
        for inst in cell.each_inst():
            child = inst.cell
            placed = trans * inst.dcplx_trans
            if SRAM.match(child.name):
                boxes.append((child.name, placed * child.dbbox()))
            else:
                walk(child, placed)

    walk(top, kdb.DCplxTrans())
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--top", default=None)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"FAIL: no top cell in {args.gds}")
        return 1
    boxes = macro_boxes(layout, top)
    if not boxes:
        print(f"FAIL: no SRAM macro of the kit in {args.gds}")
        return 1

    database = rdb.ReportDatabase("markers")
    database.load(args.markers)
    failed = False
    for rule in args.rule:
        category = next((c for c in database.each_category() if c.name() == rule), None)
        if category is None or category.num_items() == 0:
            print(f"FAIL {rule}: no marker of this rule in {args.markers}")
            failed = True
            continue
        inside = 0
        outside = []
        for item in database.each_item_per_category(category.rdb_id()):
            values = list(item.each_value())
            numbers = re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", str(values[0])) if values else []
            if not numbers:
                print(f"FAIL {rule}: a marker without a position")
                failed = True
                break
            point = kdb.DPoint(float(numbers[0][0]), float(numbers[0][1]))
            if any(box.contains(point) for _, box in boxes):
                inside += 1
            else:
                outside.append(point)
        names = sorted({name for name, _ in boxes})
        if outside:
            print(f"FAIL {rule}: {len(outside)} of {inside + len(outside)} markers outside the "
                  f"{len(boxes)} SRAM macros, first at {outside[0]}")
            failed = True
        else:
            print(f"PASS {rule}: all {inside} markers inside the {len(boxes)} SRAM macros "
                  f"({', '.join(names)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
