#!/usr/bin/env python3
# ============================================================================
# check_edge_drc.py
# Kit DRC decks on the bands around each partition copy
# ============================================================================
"""Cuts the band around each placed copy of the partition out of the top's
GDS, runs the kit's main DRC deck (every rule table it holds) and its
maximal deck on the cut, and counts the markers that touch a band.

    $PYTHON_EXE scripts/check_edge_drc.py --gds TOP.gds --top nith_pol \\
        --block pol_part --out FOLDER [--inner 20 --outer 20 --guard 10]

The band of a copy runs from its placed bounding box shrunk by --inner to
the box grown by --outer. The cut is the band grown by --guard; markers
that touch no band lie in that guard, where the cut itself makes them, and
are only counted up. Markers wholly inside one of the kit's SRAM macros are
left to the macro (a black box to sign-off) and counted per rule. Rules that
judge the whole die mean nothing on a cut and are named and left out. Every
other marker fails the check; so does a deck that does not end, a report
that is missing or unreadable, and an input without a copy of the block.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

# ----------------------------------------------------------------------------
# Kit decks
# ----------------------------------------------------------------------------
DRC_DIR = Path("ihp-sg13g2/libs.tech/klayout/tech/drc")
MAIN_DECK = "ihp-sg13g2.drc"
MAXIMAL_DECK = "rule_decks/sg13g2_maximal.drc"

# The main deck names its rule tables in its include lines; a table's name
# is the file name after the section number, as the kit's own runner takes
# it. Every table is a layout rule table; all of them run.
INCLUDE = re.compile(r"^# %include rule_decks/(\w+)/\d+_\d+_(\w+)\.drc\s*$")

# Switches, as the decks' headers read them: every table group on, the
# recommended rules on, the precheck subset off, the maximal deck's filler
# and latch-up rules on.
MAIN_SWITCHES = {
    "run_mode": "deep", "precheck_drc": "false", "no_feol": "false",
    "no_beol": "false", "no_pin": "false", "no_forbidden": "false",
    "no_offgrid": "false", "no_angle": "false", "no_recommended": "false",
}
MAXIMAL_SWITCHES = {
    "run_mode": "deep", "fillerRules": "true", "latchUpRules": "true",
    "no_recommended": "false",
}

# Rules that judge the whole die: on a cut they find a part of the die and
# say nothing of it. The kit's density rules stand in its separate density
# deck, which judges windows and the whole die and is not run here; the
# maximal deck defines density layers but checks no density with them.
WHOLE_DIE = {
    "MIM.gR": "total MIM area per chip (layout rules, section 6.11)",
    "npn13G2.bR": "npn13G2 emitters per chip (layout rules, section 6.1.3)",
    "npn13G2L.cR": "npn13G2L emitters per chip (layout rules, section 6.1.3)",
    "npn13G2V.cR": "npn13G2V emitters per chip (layout rules, section 6.1.3)",
    "Seal.l": "structures outside the die's sealring (layout rules, section 6.10)",
    "Seal.m": "one sealring per chip (layout rules, section 6.10)",
    "Seal.n": "an unbroken Passiv ring round the sealring (layout rules, section 6.10)",
    "Pad.m": "SBumpPad and CuPillarPad in one layout (layout rules, section 6.9)",
}
NOT_RUN = [
    ("density deck", "density over windows and the whole die"),
    ("antenna deck", "antenna ratios need whole nets"),
]

# The kit's SRAM macros, black boxes to sign-off
SRAM = re.compile(r"RM_IHPSG13_(1P|2P)_\d+x\d+_c\d_bm_bist$")

POSITIONS = 5


class CheckError(Exception):
    """A check that cannot run."""


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def orientation(trans):
    angle = round(trans.angle) % 360
    if not trans.is_mirror():
        return f"R{angle}"
    return {0: "MX", 90: "MXR90", 180: "MY", 270: "MYR90"}.get(angle, f"M R{angle}")


def copies(layout, top, block):
    """Placements of the block's direct instances in the top, in um."""
    found = []
    for inst in top.each_inst():
        if inst.cell_index != block.cell_index():
            continue
        for trans in inst.dcell_inst.each_cplx_trans():
            found.append((trans, trans * block.dbbox()))
    return found


def band_boxes(box, inner, outer, dbu):
    """The band of one placed box as a region in database units."""
    ibox = box.to_itype(dbu)
    ring = kdb.Region(ibox.enlarged(int(round(outer / dbu)), int(round(outer / dbu))))
    shrink = int(round(inner / dbu))
    if ibox.width() > 2 * shrink and ibox.height() > 2 * shrink:
        ring -= kdb.Region(ibox.enlarged(-shrink, -shrink))
    return ring


def macro_boxes(layout, top):
    """Placed boxes of the SRAM macros anywhere under the top, in um."""
    holders = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if SRAM.match(cell.name) or any(child in holders for child in cell.each_child_cell()):
            holders.add(index)
    boxes = []

    def walk(cell, trans):
        for inst in cell.each_inst():
            if inst.cell_index not in holders:
                continue
            child = inst.cell
            for placed in inst.dcell_inst.each_cplx_trans():
                if SRAM.match(child.name):
                    boxes.append((child.name, trans * placed * child.dbbox()))
                else:
                    walk(child, trans * placed)

    walk(top, kdb.DCplxTrans())
    return boxes


def cut(args, out):
    """Writes one cut GDS a copy; returns the files with their top cells,
    the copies, the database unit, and the band, cut and macro boxes in
    database units."""
    gds = Path(args.gds)
    if not gds.is_file():
        raise CheckError(f"no GDS {args.gds}")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds}: no cell {args.top}")
    block = layout.cell(args.block)
    placed = copies(layout, top, block) if block is not None else []
    if not placed:
        raise CheckError(f"{args.gds}: no instance of {args.block} in {args.top}")

    # The maximal deck runs on one core, so each copy's cut is a file of its
    # own and the files are checked side by side
    dbu = layout.dbu
    band = kdb.Region()
    written = []
    boxes = []
    for number, (_, box) in enumerate(placed):
        own = band_boxes(box, args.inner, args.outer, dbu)
        own.merge()
        band += own
        area = own.sized(int(round(args.guard / dbu)))
        area.merge()
        pieces = list(area.decompose_trapezoids_to_region().each())
        if not all(piece.is_box() for piece in pieces):
            raise CheckError("the cut is not made of boxes")
        own_boxes = [piece.bbox() for piece in pieces]
        boxes += own_boxes
        clips = layout.multi_clip(top.cell_index(), own_boxes)
        name = f"{args.top}_edge{number}"
        while layout.cell(name) is not None:
            name += "_"
        holder = layout.create_cell(name)
        for index in clips:
            holder.insert(kdb.CellInstArray(index, kdb.Trans()))
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(holder.cell_index())
        path = out / f"edge{number}.gds"
        layout.write(str(path), options)
        written.append((path, name))

    band.merge()
    bands = [piece.bbox() for piece in band.decompose_trapezoids_to_region().each()]
    macros = [(macro, box.to_itype(dbu)) for macro, box in macro_boxes(layout, top)]
    return written, placed, dbu, bands, boxes, macros


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
def tables(deck):
    found = []
    for line in deck.read_text().splitlines():
        match = INCLUDE.match(line)
        if match:
            found.append(match.group(2))
    if not found:
        raise CheckError(f"no rule table in {deck.name}")
    return found


def run_deck(name, deck, switches, gds, cell, out, threads, timeout):
    """Runs one deck with klayout -b -r; returns its report and run time."""
    report = out / f"{name}.lyrdb"
    log = out / f"{name}.log"
    console = out / f"{name}.out"
    for old in (report, log, console):
        if old.exists():
            old.unlink()
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={cell}",
               "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"threads={threads}"]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    start = time.monotonic()
    with open(console, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   cwd=out, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            raise CheckError(f"{name} deck did not end within {timeout} s (see {console})")
    seconds = time.monotonic() - start
    if status != 0:
        raise CheckError(f"{name} deck stopped with exit {status} (see {console})")
    text = log.read_text(errors="replace") if log.is_file() else ""
    if "completed in" not in text:
        raise CheckError(f"{name} deck did not log its end (see {log})")
    if not report.is_file():
        raise CheckError(f"{name} deck wrote no report {report}")
    return report, text, seconds


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def shapes(value):
    """A marker value as polygons and boxes in its cell, um."""
    if value.is_polygon():
        return [value.polygon()]
    if value.is_box():
        return [value.box()]
    if value.is_path():
        return [value.path().polygon()]
    if value.is_edge():
        edge = value.edge()
        return [kdb.DBox(edge.p1, edge.p2)]
    if value.is_edge_pair():
        pair = value.edge_pair()
        polygon = pair.polygon(0.0)
        if polygon.area() > 0:
            return [polygon]
        return [kdb.DBox(pair.first.p1, pair.first.p2), kdb.DBox(pair.second.p1, pair.second.p2)]
    if value.is_text():
        return [kdb.DBox(value.text().position(), value.text().position())]
    return []


def markers(report, cell):
    """Every marker of a report in top coordinates: (rule, [shapes])."""
    database = rdb.ReportDatabase("edge")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise CheckError(f"cannot read {report}: {error}")
    if database.top_cell_name != cell:
        raise CheckError(f"{report}: top cell '{database.top_cell_name}', not {cell}")

    placements = {}

    def place(rdb_cell, depth=0):
        key = rdb_cell.rdb_id()
        if key in placements:
            return placements[key]
        references = list(rdb_cell.each_reference())
        if not references:
            if rdb_cell.name() != cell:
                raise CheckError(f"{report}: cell {rdb_cell.qname()} is not placed under {cell}")
            found = [kdb.DCplxTrans()]
        elif depth > 100:
            raise CheckError(f"{report}: references of {rdb_cell.qname()} run in a loop")
        else:
            found = []
            for reference in references:
                parent = database.cell_by_id(reference.parent_cell_id)
                if parent is None:
                    raise CheckError(f"{report}: {rdb_cell.qname()} names no parent")
                found += [outer * reference.trans for outer in place(parent, depth + 1)]
        placements[key] = found
        return found

    found = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rdb_cell = database.cell_by_id(item.cell_id())
        if category is None or rdb_cell is None:
            raise CheckError(f"{report}: a marker without rule or cell")
        local = [piece for value in item.each_value() for piece in shapes(value)]
        if not local:
            raise CheckError(f"{report}: a marker of {category.name()} without a position")
        for trans in place(rdb_cell):
            found.append((category.name(), [trans * piece for piece in local]))
    return found


def touches(pieces, boxes):
    return any(piece.touches(box) for piece in pieces for box in boxes)


def bbox(pieces):
    box = kdb.Box()
    for piece in pieces:
        box += piece.bbox() if isinstance(piece, kdb.Polygon) else piece
    return box


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.decks:
        drc_dir = Path(args.decks).resolve()
    elif os.environ.get("PDK_ROOT"):
        drc_dir = Path(os.environ["PDK_ROOT"]) / DRC_DIR
    else:
        raise CheckError("PDK_ROOT is not set and no --decks given")
    main_deck = drc_dir / MAIN_DECK
    maximal_deck = drc_dir / MAXIMAL_DECK
    for deck in (main_deck, maximal_deck):
        if not deck.is_file():
            raise CheckError(f"no deck {deck}")
    names = tables(main_deck)

    written, placed, dbu, bands, cuts, macros = cut(args, out)
    for number, (trans, box) in enumerate(placed):
        print(f"      copy {number}: {args.block} {orientation(trans)} at "
              f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    print(f"      band {args.inner:g} um inside to {args.outer:g} um outside each copy, "
          f"cut {args.guard:g} um wider in {len(cuts)} boxes; {len(macros)} SRAM macros")
    print(f"      main deck tables: {' '.join(names)} (recommended rules on, precheck subset off)")
    print("      maximal deck: all rules (filler, latch-up and recommended rules on)")

    runs = []
    for number, (gds, cell) in enumerate(written):
        runs.append(("main", number, main_deck, dict(MAIN_SWITCHES, tables=" ".join(names)), gds, cell))
        runs.append(("maximal", number, maximal_deck, MAXIMAL_SWITCHES, gds, cell))

    def one_run(run):
        name, number, deck, switches, gds, cell = run
        label = f"{name}{number}"
        report, log, seconds = run_deck(label, deck, switches, gds, cell, out, args.threads, args.timeout)
        if name == "main" and f"tables selected: {' '.join(names)}" not in log:
            raise CheckError(f"main deck did not take the tables (see {out / (label + '.log')})")
        return report, cell, seconds

    found = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one_run, runs))
    for (name, number, _, _, _, _), (report, cell, seconds) in zip(runs, results):
        deck_markers = markers(report, cell)
        print(f"      {name} deck, copy {number}: {seconds:.1f} s, {len(deck_markers)} markers in {report.name}")
        found += [(name, rule, pieces) for rule, pieces in deck_markers]

    counted = {}
    guard = 0
    in_macros = {}
    left_out = {}
    for deck, rule, marker in found:
        # On the layout's grid: markers come back through transformations
        # in um and may miss a cut edge by a rounding error.
        pieces = [piece.to_itype(dbu) for piece in marker]
        if rule in WHOLE_DIE:
            left_out[rule] = left_out.get(rule, 0) + 1
            continue
        if not touches(pieces, bands) and touches(pieces, cuts):
            guard += 1
            continue
        box = bbox(pieces)
        if any(macro.contains(box.p1) and macro.contains(box.p2) for _, macro in macros):
            in_macros[(deck, rule)] = in_macros.get((deck, rule), 0) + 1
            continue
        counted.setdefault((deck, rule), []).append(box.to_dtype(dbu).center())

    for rule, reason in WHOLE_DIE.items():
        print(f"      left out {rule}: judges the whole die, {reason}; "
              f"{left_out.get(rule, 0)} markers")
    for name, reason in NOT_RUN:
        print(f"      not run: the kit's {name}, {reason}")
    print(f"      {guard} markers only in the guard of the cut, not counted")
    for (deck, rule), number in sorted(in_macros.items()):
        print(f"      {rule} ({deck} deck): {number} markers inside SRAM macros, not counted")
    total = 0
    for (deck, rule), points in sorted(counted.items()):
        total += len(points)
        where = ", ".join(f"({p.x:.3f}, {p.y:.3f})" for p in sorted(points, key=lambda p: (p.x, p.y))[:POSITIONS])
        print(f"      {rule} ({deck} deck): {len(points)} markers at {where}")
    return total, len(placed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the top's GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--block", required=True, help="partition cell placed in the top")
    parser.add_argument("--out", required=True, help="folder for the cut, the reports and logs")
    parser.add_argument("--inner", type=float, default=20.0, help="band inside each copy's box (um)")
    parser.add_argument("--outer", type=float, default=20.0, help="band outside each copy's box (um)")
    parser.add_argument("--guard", type=float, default=10.0, help="cut beyond the band (um)")
    parser.add_argument("--threads", type=int, default=4, help="threads of each deck run")
    parser.add_argument("--jobs", type=int, default=4, help="deck runs side by side")
    parser.add_argument("--timeout", type=float, default=4 * 3600.0, help="seconds a deck may take")
    parser.add_argument("--decks", help="the kit's DRC folder (default: under $PDK_ROOT)")
    args = parser.parse_args()

    try:
        if min(args.inner, args.outer, args.guard) < 0 or args.threads < 1 or args.jobs < 1:
            raise CheckError("band, guard and threads must not be negative")
        total, bands = check(args)
    except (CheckError, OSError, RuntimeError, ValueError) as error:
        print(f"FAIL  edge DRC could not run: {error}")
        return 1
    if total:
        print(f"FAIL  edge DRC: {total} markers in {bands} bands")
        return 1
    print(f"PASS  edge DRC: 0 markers in {bands} bands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
