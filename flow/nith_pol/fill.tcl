# ============================================================================
# fill.tcl
# Metal fill rules of the top, and fill of the core's margin
# ============================================================================

# A run-time copy of the platform's rules in which Metal1 to Metal5 take
# the partition's smaller shapes as well (flow/pol_part/fill.tcl gives the
# reasons: the cells' rows leave bands about 2.1 um tall between the rails,
# and the platform's single 2 x 5 um shape left Metal1 to Metal5 under the
# global density rules in the partition). TopMetal1 and TopMetal2 keep the
# platform's shapes. TopMetal2 over the partitions belongs to this level.
set rules $::env(OBJECTS_DIR)/fill_rules.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    shapes = rules["layers"][name]["non-opc"]
    shapes["width"] = [5.0, 3.0, 2.0, 2.0, 1.0]
    shapes["height"] = [2.0, 2.0, 2.0, 1.0, 1.0]
    shapes["space_to_fill"] = 0.6
    shapes["space_to_non_fill"] = 0.45
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $::env(FILL_CONFIG) $rules
set ::env(FILL_CONFIG) $rules

# The flow fills the core only. The margin between the core and the outline
# is filled here in four strips that keep 2 um from the outline, where the
# ports' wires leave the pins, and 1 um from the core and from each other.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc fill_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}
set outer 2.0
set inner 1.0
set dx0 [expr {[fill_um [$die xMin]] + $outer}]
set dy0 [expr {[fill_um [$die yMin]] + $outer}]
set dx1 [expr {[fill_um [$die xMax]] - $outer}]
set dy1 [expr {[fill_um [$die yMax]] - $outer}]
set cx0 [fill_um [$core xMin]]
set cy0 [fill_um [$core yMin]]
set cx1 [fill_um [$core xMax]]
set cy1 [fill_um [$core yMax]]
foreach strip [list \
    [list $dx0 $dy0 [expr {$cx0 - $inner}] $dy1] \
    [list [expr {$cx1 + $inner}] $dy0 $dx1 $dy1] \
    [list $cx0 $dy0 $cx1 [expr {$cy0 - $inner}]] \
    [list $cx0 [expr {$cy1 + $inner}] $cx1 $dy1]] {
  utl::info FLW 851 [format "Margin fill in %.2f %.2f %.2f %.2f um" {*}$strip]
  density_fill -rules $rules -area $strip
}
