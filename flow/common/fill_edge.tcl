# ============================================================================
# fill_edge.tcl
# Metal fill kept off a hardened block's core edge
# ============================================================================

# The top routes and fills the die margin around each copy of the block, up
# to the abstract's obstructions, whose box holds the core. Fill within
# FILL_EDGE_UM of the core's edge (pairs of layer and um) is removed, so
# that the top's wires and fill along the obstructions keep the kit's fill
# spacing: 0.42 um to other metal on Metal1 to Metal5 (MnFil.c), 3 um on
# TopMetal1 (TM1Fil.b and TM1Fil.c).
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set insets [dict create {*}$::env(FILL_EDGE_UM)]

set removed [dict create]
set kept 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $insets $layer]} {
    incr kept
    continue
  }
  set inset [expr {round([dict get $insets $layer] * $dbu)}]
  set rect [$fill getRect]
  if {[$rect xMin] >= [$core xMin] + $inset && [$rect xMax] <= [$core xMax] - $inset &&
      [$rect yMin] >= [$core yMin] + $inset && [$rect yMax] <= [$core yMax] - $inset} {
    incr kept
    continue
  }
  odb::dbFill_destroy $fill
  dict incr removed $layer
}
set counts [lmap layer [dict keys $insets] {
  format "%s %d" $layer [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]
}]
utl::info FLW 463 "Fill shapes removed at the core's edge: [join $counts {, }]; $kept kept"

# The flow sources this hook after it has written the stage's database
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
