# ============================================================================
# fill.tcl
# Metal fill rules of a level, and fill of the core's margin
# ============================================================================

# A run-time copy of the platform's rules, changed in two ways:
#
# - The layers in FILL_OMIT_LAYERS are left out, and those in
#   FILL_MARGIN_OMIT_LAYERS from the margin too. A partition leaves out
#   TopMetal2, since the top's straps run on it across the partition and its
#   fill belongs to the top.
# - Metal1 to Metal5 take smaller shapes as well, closer to the wiring. The
#   platform's single 2 x 5 um shape at 1.0 um from wiring left Metal1 to
#   Metal5 at 29 to 31% against the 35% of the global density rules (Mn.j),
#   and Metal2 and Metal3 under the 25% coverage of MnFil.h in 800 um
#   windows (run E1). The cells' rows leave bands about 2.1 um tall between
#   the rails, where only the smaller shapes fit. Each shape stays within the
#   5 um of MnFil.a2, 0.45 um from wiring keeps the 0.42 um of MnFil.c, and
#   fill shapes stay 0.6 um apart. On run R4's routed layout these rules
#   gave Metal2 16.1% of fill over the core against 12.1% before.
set rules $::env(OBJECTS_DIR)/fill_rules.json
set margin_rules $::env(OBJECTS_DIR)/fill_rules_margin.json
set margin_thick_rules $::env(OBJECTS_DIR)/fill_rules_margin_thick.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
for name in sys.argv[4].split():
    del rules["layers"][name]
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    shapes = rules["layers"][name]["non-opc"]
    shapes["width"] = [5.0, 3.0, 2.0, 2.0, 1.0]
    shapes["height"] = [2.0, 2.0, 2.0, 1.0, 1.0]
    shapes["space_to_fill"] = 0.6
    shapes["space_to_non_fill"] = 0.45
json.dump(rules, open(sys.argv[2], "w"), indent=2)
for name in sys.argv[5].split():
    del rules["layers"][name]
thick = ("TopMetal1", "TopMetal2")
layers = rules["layers"]
rules["layers"] = {name: layer for name, layer in layers.items() if name not in thick}
json.dump(rules, open(sys.argv[3], "w"), indent=2)
rules["layers"] = {name: layer for name, layer in layers.items() if name in thick}
json.dump(rules, open(sys.argv[6], "w"), indent=2)
} $::env(FILL_CONFIG) $rules $margin_rules $::env(FILL_OMIT_LAYERS) $::env(FILL_MARGIN_OMIT_LAYERS) \
  $margin_thick_rules
set ::env(FILL_CONFIG) $rules

# The flow fills the core only. With FILL_MARGIN = 1 the margin between
# the core and the outline is filled here with the margin's rules, in four
# strips that keep 2 um from the outline, where wires meet the pins, and 1
# um from the core and from each other. On TopMetal1 and TopMetal2 the
# strips keep 3.5 um, since fill there must stand 3 um from other fill
# (TM1Fil.b, TM2Fil.b) and the core's fill reaches the core's edge. A
# hardened block leaves its margin empty, since the top routes there and
# fills it (flow/common/fill_clear.tcl).
if {!$::env(FILL_MARGIN)} {
  utl::info FLW 450 "No margin fill"
  return
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc fill_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}
set outer 2.0
set dx0 [expr {[fill_um [$die xMin]] + $outer}]
set dy0 [expr {[fill_um [$die yMin]] + $outer}]
set dx1 [expr {[fill_um [$die xMax]] - $outer}]
set dy1 [expr {[fill_um [$die yMax]] - $outer}]
set cx0 [fill_um [$core xMin]]
set cy0 [fill_um [$core yMin]]
set cx1 [fill_um [$core xMax]]
set cy1 [fill_um [$core yMax]]
foreach {margin_set inner} [list $margin_rules 1.0 $margin_thick_rules 3.5] {
  foreach strip [list \
      [list $dx0 $dy0 [expr {$cx0 - $inner}] $dy1] \
      [list [expr {$cx1 + $inner}] $dy0 $dx1 $dy1] \
      [list $cx0 $dy0 $cx1 [expr {$cy0 - $inner}]] \
      [list $cx0 [expr {$cy1 + $inner}] $cx1 $dy1]] {
    utl::info FLW 451 [format "Margin fill in %.2f %.2f %.2f %.2f um, %s" {*}$strip [file tail $margin_set]]
    density_fill -rules $margin_set -area $strip
  }
}
