#!/usr/bin/env python3
# ============================================================================
# antenna_markers.py
# Judges the strict antenna deck's markers against the allowance
# ============================================================================
"""Reads the marker database that the strict copy of the kit's antenna deck
wrote (the strict antenna check's shell part makes and runs that deck) and
judges every marker.

    $PYTHON_EXE scripts/antenna_markers.py --report antenna.lyrdb \\
        --gds checked.gds --top TOP [--allow 220]

What the deck puts on a marker: each marker of the cumulative rules is one
gate shape carrying the net's ratios as tagged values, the per-layer shares
(m1_ratio to tm2_ratio, v1_ratio to tv2_ratio), the cumulative ratio of each
step judged so far (m1_ratio for Metal1, sum_m1_m2 to sum_m1_tm2,
sum_v1 to sum_v1_tv2) and has_diode, which the strict deck holds at 0. The
markers of Ant.a and Ant.c carry ratio and max_ratio. Ant.g, Ant.h and Ant.i
are shape rules and carry no ratio.

Judgement: a marker of the cumulative metal rule without a diode (Ant.b,
200 in the kit's layout rules, section 7.1 Antenna Rules) may stand up to
the allowance (220 at most). Every marker of any other rule fails, whatever
its value: their limits are not eased.

A marker sits in the cell where the deck left it. In a cell other than the
top, which the deck does when every placement of the cell has the same net
context, it stands for every placement of that cell under the top, and its
position is given for each; one placement is one marker.

It fails, saying that it could not run, on an unreadable report, a report
of another top cell, a missing category, a changed Ant.b limit, a marker
without its ratio or position, or a marker that has a diode counted.
"""

import argparse
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# What the deck writes
# ----------------------------------------------------------------------------
METAL_STEPS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
               ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
               ("TopMetal2", "sum_m1_tm2")]
VIA_STEPS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"),
             ("Via4", "sum_v1_v4"), ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
SHARES = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"),
          ("Metal4", "m4_ratio"), ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio"),
          ("TopMetal2", "tm2_ratio")]

# Category name -> the value that holds its ratio, in the deck's order
RATIO_OF = {"Ant.a": "ratio", "Ant.c": "ratio"}
for _family in ("Ant.b", "Ant.e"):
    RATIO_OF.update({f"{_family}_{step}": key for step, key in METAL_STEPS})
for _family in ("Ant.d", "Ant.f"):
    RATIO_OF.update({f"{_family}_{step}": key for step, key in VIA_STEPS})
SHAPE_RULES = ["Ant.g", "Ant.h", "Ant.i"]
EXPECTED = list(RATIO_OF) + SHAPE_RULES
ORDER = {name: index for index, name in enumerate(EXPECTED)}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
EASED_FAMILY = "Ant.b"
RULE_LIMIT = 200.0        # Ant.b as the kit's deck states it
ALLOWANCE_MAX = 220.0     # the most that the sign-off notes let stand
REPORT_MAX = 50


class CheckError(Exception):
    """A check that cannot run."""


# ----------------------------------------------------------------------------
# Placements
# ----------------------------------------------------------------------------
class Placer:
    """Every transformation from a cell of the checked GDS into its top, in um.
    The GDS is read without shapes, on the first marker outside the top."""

    def __init__(self, gds, top):
        self.gds = gds
        self.top = top
        self.layout = None
        self.cache = {}

    def _load(self):
        import klayout.db as kdb

        if not self.gds:
            raise CheckError("markers lie in cells below the top and no GDS is given to place them")
        if not Path(self.gds).is_file():
            raise CheckError(f"markers lie in cells below the top and there is no GDS {self.gds}")
        options = kdb.LoadLayoutOptions()
        options.set_layer_map(kdb.LayerMap(), False)
        self.layout = kdb.Layout()
        self.layout.read(str(self.gds), options)
        top = self.layout.cell(self.top)
        if top is None:
            raise CheckError(f"{self.gds}: no cell {self.top}")
        self.top_index = top.cell_index()

    def placements(self, name):
        """None when the GDS has no such cell."""
        import klayout.db as kdb

        if self.layout is None:
            self._load()
        cell = self.layout.cell(name)
        if cell is None:
            return None

        def walk(index):
            if index in self.cache:
                return self.cache[index]
            if index == self.top_index:
                found = [kdb.DCplxTrans()]
            else:
                found = []
                for parent in self.layout.cell(index).each_parent_inst():
                    above = walk(parent.parent_cell_index())
                    if not above:
                        continue
                    members = list(parent.child_inst().dcell_inst.each_cplx_trans())
                    found += [outer * member for outer in above for member in members]
            self.cache[index] = found
            return found

        return walk(cell.cell_index())


def report_placements(database, cell):
    """Transformations into the top from the report's own references: one
    example placement per reference."""
    import klayout.db as kdb

    if cell.name() == database.top_cell_name and not cell.variant():
        return [kdb.DCplxTrans()]
    found = []
    for reference in cell.each_reference():
        parent = database.cell_by_id(reference.parent_cell_id)
        if parent is None:
            continue
        found += [outer * reference.trans for outer in report_placements(database, parent)]
    return found


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
def read_markers(report, gds, top):
    import klayout.db as kdb
    import klayout.rdb as rdb

    if not Path(report).is_file() or Path(report).stat().st_size == 0:
        raise CheckError(f"no report {report}")
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise CheckError(f"cannot read {report}: {error}")
    if database.top_cell_name != top:
        raise CheckError(f"{report} is of top cell '{database.top_cell_name}', not {top}")

    categories = {category.name(): category for category in database.each_category()}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        raise CheckError(f"{report} has no categories {', '.join(missing)}")
    for step, _ in METAL_STEPS:
        description = categories[f"{EASED_FAMILY}_{step}"].description
        limit = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", description.strip())
        if not limit or float(limit.group(1)) != RULE_LIMIT:
            raise CheckError(f"{EASED_FAMILY}_{step} is not stated against {RULE_LIMIT:g}: '{description}'")

    placer = Placer(gds, top)
    placed = {}
    markers = []
    items = 0
    for item in database.each_item():
        items += 1
        category = database.category_by_id(item.category_id())
        rule = category.name() if category else "?"
        cell = database.cell_by_id(item.cell_id())
        shape = None
        values = {}
        for value in item.each_value():
            if value.tag_id:
                if value.is_float():
                    values[database.tag_name(value.tag_id)] = value.float()
            elif shape is None and value.is_polygon():
                shape = value.polygon().bbox()
            elif shape is None and value.is_box():
                shape = value.box()
            elif shape is None and value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif shape is None and value.is_edge():
                shape = value.edge().bbox()
        if shape is None or cell is None:
            raise CheckError(f"a marker of {rule} without a position")
        where = f"a marker of {rule} in {cell.name()} at {shape.center()}"
        key = RATIO_OF.get(rule)
        if key is not None and key not in values:
            raise CheckError(f"{where} has no {key}")
        if key is not None and not math.isfinite(values[key]):
            raise CheckError(f"{where} has {key} {values[key]}")
        if rule.startswith(EASED_FAMILY + "_") and values.get("has_diode") != 0.0:
            raise CheckError(f"{where} has has_diode {values.get('has_diode')}: "
                             f"{report} is not the strict deck's")

        # Placements of the marker's cell in the top
        if cell.rdb_id() not in placed:
            example = False
            if cell.name() == top and not cell.variant():
                transforms = [kdb.DCplxTrans()]
            else:
                transforms = None
                if not cell.variant():
                    transforms = placer.placements(cell.layout_name() or cell.name())
                if transforms is None:
                    transforms = report_placements(database, cell)
                    example = True
            if not transforms:
                raise CheckError(f"cell {cell.qname()} of a marker of {rule} is not placed under {top}")
            placed[cell.rdb_id()] = (transforms, example)
        transforms, example = placed[cell.rdb_id()]

        shares = [(layer, values[name]) for layer, name in SHARES if name in values]
        share = max(shares, key=lambda pair: pair[1]) if shares else None
        for trans in transforms:
            centre = trans * shape.center()
            markers.append({
                "rule": rule,
                "ratio": values.get(key) if key else None,
                "x": round(centre.x, 3),
                "y": round(centre.y, 3),
                "share": share,
                "example": example,
            })
    return markers, items


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def number(ratio, allowance):
    # A ratio just over the allowance must not read as the allowance
    if abs(ratio - allowance) < 0.05:
        return f"{ratio:.4f}"
    return f"{ratio:.1f}"


def judge(markers, allowance):
    """Each marker gets 'stands', 'over' or 'rule' (another rule)."""
    for marker in markers:
        if marker["rule"].startswith(EASED_FAMILY + "_"):
            marker["verdict"] = "over" if marker["ratio"] > allowance else "stands"
        else:
            marker["verdict"] = "rule"


def place_lines(markers, allowance):
    """One line per position. Each rule family there reads as its first and
    last rule, the worst ratio among them and, for the metal rules, the
    metal layer with the largest share of it."""
    places = {}
    for marker in markers:
        places.setdefault((marker["x"], marker["y"]), []).append(marker)
    lines = []
    for (x, y), here in places.items():
        families = {}
        for marker in sorted(here, key=lambda m: ORDER.get(m["rule"], len(ORDER))):
            families.setdefault(marker["rule"].split("_")[0], []).append(marker)
        parts = []
        for family, group in families.items():
            rules = group[0]["rule"]
            if len(group) > 1:
                rules += f"..{group[-1]['rule']} ({len(group)} rules)"
            ratios = [m["ratio"] for m in group if m["ratio"] is not None]
            if not ratios:
                parts.append(f"{rules}  no ratio")
                continue
            text = f"{rules}  ratio {number(max(ratios), allowance)}"
            share = next((m["share"] for m in group if m["share"]), None)
            if share and family in ("Ant.b", "Ant.e"):
                text += f" ({share[0]} {share[1]:.1f} of it)"
            parts.append(text)
        verdicts = {m["verdict"] for m in here}
        label = "rule  " if "rule" in verdicts else "over  " if "over" in verdicts else "within"
        ratios = [m["ratio"] for m in here if m["ratio"] is not None]
        worst = max(ratios) if len(ratios) == len(here) else float("inf")
        note = ", one placement of a cell variant" if any(m["example"] for m in here) else ""
        line = f"      {label} {'; '.join(parts)}  at ({x:.3f}, {y:.3f}){note}"
        lines.append(((verdicts == {"stands"}, -worst, x, y), line))
    lines.sort()
    return [line for _, line in lines]


def main():
    parser = argparse.ArgumentParser(description="Judge the strict antenna deck's markers")
    parser.add_argument("--report", required=True, help="the deck's marker database")
    parser.add_argument("--gds", help="the GDS that the deck checked, to place markers of lower cells")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--allow", type=float, default=ALLOWANCE_MAX,
                        help=f"highest Ant.b ratio that may stand (default and most: {ALLOWANCE_MAX:g})")
    args = parser.parse_args()

    if not args.allow <= ALLOWANCE_MAX:
        print(f"FAIL  strict antenna: could not run: an allowance of {args.allow:g} "
              f"is over {ALLOWANCE_MAX:g}")
        return 1
    try:
        markers, items = read_markers(args.report, args.gds, args.top)
    except ImportError as error:
        print(f"FAIL  strict antenna: could not run: no klayout module ({error})")
        return 1
    except (OSError, RuntimeError, ValueError, CheckError) as error:
        print(f"FAIL  strict antenna: could not run: {error}")
        return 1

    judge(markers, args.allow)
    lines = place_lines(markers, args.allow)
    for line in lines[:REPORT_MAX]:
        print(line)
    if len(lines) > REPORT_MAX:
        print(f"      ... {len(lines) - REPORT_MAX} more places")
    print(f"      {len(markers)} markers ({items} in the report) at {len(lines)} places")

    over = [m for m in markers if m["verdict"] == "over"]
    other = [m for m in markers if m["verdict"] == "rule"]
    stands = [m for m in markers if m["verdict"] == "stands"]
    if not over and not other:
        print(f"PASS  strict antenna: no ratio over {args.allow:g} "
              f"({len(stands)} markers between {RULE_LIMIT:g} and {args.allow:g})")
        return 0
    verdict = []
    if over:
        worst = max(over, key=lambda m: (m["ratio"], -m["x"], -m["y"]))
        verdict.append(f"{len(over)} markers over {args.allow:g}, "
                       f"worst {number(worst['ratio'], args.allow)} at ({worst['x']:.3f}, {worst['y']:.3f})")
    if other:
        rules = sorted({m["rule"] for m in other}, key=lambda r: ORDER.get(r, len(ORDER)))
        first = min(other, key=lambda m: (m["x"], m["y"]))
        verdict.append(f"{len(other)} markers of {', '.join(rules)}, whose limits are not eased, "
                       f"first at ({first['x']:.3f}, {first['y']:.3f})")
    print(f"FAIL  strict antenna: {'; '.join(verdict)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
