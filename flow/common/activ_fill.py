# ============================================================================
# activ_fill.py
# Activ fill drawn into a streamed GDS (KLayout batch script)
# ============================================================================
# The flow's density fill draws metal only, and the partition's Activ stood
# at 34.06% against the 35% of the global Activ density rule (AFil.g, run
# R4). This script draws Activ:filler (1/22) squares wherever the filler
# rules allow them:
#
#   AFil.c1  0.42 um from Activ
#   AFil.c   1.10 um from Cont and GatPoly
#   AFil.d   1.00 um from NWell and nBuLay edges
#   AFil.e   1.00 um from TRANS
#   AFil.i   1.50 um from PWell:block edges; AFil.j is kept by leaving out
#            PWell:block areas altogether
#
# and keeps 1 um inside the cell's outline and 1 um from every macro
# instance, whose inside is the macro's own. Squares of 3.4 um at a 5.0 um
# pitch fill the open areas first, then squares of 1.6 um at a 2.6 um
# pitch, then of 1.2 um at 2.2 um in what is left. The fill cells take names of their own, so that a level
# that merges this GDS finds no clash.
#
# With -rd skip=macros the macros' own shapes are not read, which a top
# with hardened partitions needs: flattening the four partitions and their
# SRAMs had not ended after 25 minutes. Every macro then keeps 1.5 um, the
# largest of the distances above, whatever lies inside it.
#
# usage: klayout -b -r activ_fill.py -rd gds=IN.gds -rd out=OUT.gds
#                [-rd prefix=NAME] [-rd macros=CELL,CELL,...] [-rd skip=macros]
import sys

import pya

gds_in = globals().get("gds")
gds_out = globals().get("out")
prefix = globals().get("prefix", "activ_fill")
macro_names = [m for m in globals().get("macros", "").split(",") if m]
skip_macros = globals().get("skip", "") == "macros"
if not gds_in or not gds_out:
    print("FAIL  activ_fill.py needs -rd gds=... -rd out=...")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    if skip_macros:
        shapes.unselect_cells([layout.cell(name).cell_index() for name in macro_names if layout.cell(name)])
    result = pya.Region(shapes)
    result.merge()
    return result


def ring(shapes, distance):
    outer = shapes.sized(um(distance))
    inner = shapes.sized(-um(distance))
    return outer - inner


activ = region(1, 0)
gatpoly = region(5, 0)
cont = region(6, 0)
nwell = region(31, 0)
nbulay = region(32, 0)
trans = region(26, 0)
pwell_block = region(46, 21)
activ_nofill = region(1, 23)
existing_fill = region(1, 22)

outline = pya.Region(top.bbox()).sized(-um(1.0))
blocked = (activ.sized(um(0.42)) + gatpoly.sized(um(1.10)) + cont.sized(um(1.10))
           + ring(nwell, 1.00) + ring(nbulay, 1.00) + trans.sized(um(1.00))
           + pwell_block.sized(um(1.50)) + activ_nofill + existing_fill.sized(um(1.0)))

# Macro instances, by the cell names given on the command line
macros = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name in macro_names:
        macros.insert(instance.bbox())
blocked += macros.sized(um(1.5 if skip_macros else 1.0))

allowed = outline - blocked
print("allowed area %.0f um2" % (allowed.area() * dbu * dbu))

layer = layout.layer(1, 22)
placed = 0
remaining = allowed
for size, pitch in ((3.4, 5.0), (1.6, 2.6), (1.2, 2.2)):
    cell = layout.create_cell("%s_%g" % (prefix, size))
    cell.shapes(layer).insert(pya.Box(0, 0, um(size), um(size)))
    margin = um((pitch - size) / 2)
    footprint = pya.Box(-margin, -margin, um(size) + margin, um(size) + margin)
    left = pya.Region()
    before = region(1, 22).area()
    top.fill_region(remaining, cell.cell_index(), footprint, None, left, pya.Vector(0, 0), None)
    count = int(round((region(1, 22).area() - before) / float(um(size)) ** 2))
    placed += count
    print("fill %.1f um squares at %.1f um: %d" % (size, pitch, count))
    remaining = left

fill_area = region(1, 22).area() * dbu * dbu
activ_area = (activ + region(1, 22)).area() * dbu * dbu
die_area = top.bbox().area() * dbu * dbu
if skip_macros:
    die_area -= macros.area() * dbu * dbu
    print("activ fill %.0f um2, Activ with fill %.2f%% of the %.0f um2 outside the macros"
          % (fill_area, 100.0 * activ_area / die_area, die_area))
else:
    print("activ fill %.0f um2, Activ with fill %.2f%% of %.0f um2" % (fill_area, 100.0 * activ_area / die_area, die_area))
if placed == 0:
    print("FAIL  no Activ fill placed")
    sys.exit(1)
layout.write(gds_out)
print("wrote %s" % gds_out)
