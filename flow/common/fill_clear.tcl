# ============================================================================
# fill_clear.tcl
# Metal fill taken off the hardened blocks' outlines
# ============================================================================

# density_fill fills wherever a block's abstract has no obstruction, which at
# the top put 12,831 to 15,022 fill shapes a layer on Metal1 to Metal5 inside
# the partition copies, where the partition has its own fill. Merged with
# the partition's shapes at the outlines, they broke MnFil.a2 and MnFil.c
# (7,654 markers on run T14's GDS, all at the partitions' edges). Every fill
# shape on FILL_CLEAR_LAYERS that reaches within FILL_CLEAR_HALO_UM of an
# instance of FILL_CLEAR_MASTERS is removed.
set block [ord::get_db_block]
set halo  [expr {round($::env(FILL_CLEAR_HALO_UM) * [$block getDefUnits])}]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CLEAR_MASTERS)} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {[llength $boxes] == 0} {
  utl::error FLW 461 "No instance of $::env(FILL_CLEAR_MASTERS) to clear fill from"
}

set removed 0
set kept 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni $::env(FILL_CLEAR_LAYERS)} {
    continue
  }
  set rect [$fill getRect]
  set hit 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      set hit 1
      break
    }
  }
  if {$hit} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
utl::info FLW 462 "Removed $removed fill shapes over [llength $boxes] blocks, kept $kept on $::env(FILL_CLEAR_LAYERS)"

# The flow sources this hook after it has written the stage's database, so
# the removal is written here. Without it the removed shapes stayed in the
# GDS: run T18's held 71,077 top fill shapes within 1 um of the copies,
# the number FLW-0462 had removed, and its DRC found 8,820 MnFil.a2 and
# MnFil.c markers at the copies' edges.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
