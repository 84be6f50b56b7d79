# ============================================================================
# fill_clear.tcl
# Metal fill taken off the hardened blocks' abstracts
# ============================================================================

# density_fill fills wherever a block's abstract has no obstruction, and its
# shapes next to the obstructions would stand too close to the block's own
# fill inside them. Every fill shape that reaches within a layer's halo of an
# instance's abstract box is removed, the box being the union of the
# master's obstructions and pins. FILL_CLEAR_HALO_UM gives the layers and
# their halos in um. The die margin outside the box is left to the top,
# which routes there, so its fill stays.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set halos [dict create {*}$::env(FILL_CLEAR_HALO_UM)]

proc abstract_box {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 465 "[$master getName] has no obstruction and no pin"
  }
  set x0 {}
  foreach box $boxes {
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# The copies stand upright, mirrored or not, so the master's box is mirrored
# within the instance's outline
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(FILL_CLEAR_MASTERS)} {
    continue
  }
  lassign [abstract_box $master] x0 y0 x1 y1
  set outline [$inst getBBox]
  set left   [$outline xMin]
  set bottom [$outline yMin]
  set right  [$outline xMax]
  set top    [$outline yMax]
  switch [$inst getOrient] {
    R0      { set box [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
    MY      { set box [list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}]] }
    MX      { set box [list [expr {$left + $x0}] [expr {$top - $y1}] [expr {$left + $x1}] [expr {$top - $y0}]] }
    R180    { set box [list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}]] }
    default { utl::error FLW 466 "[$inst getName] stands in [$inst getOrient]" }
  }
  lappend boxes $box
  utl::info FLW 467 [format "%s: abstract box %.2f %.2f %.2f %.2f um" [$inst getName] \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}
if {[llength $boxes] == 0} {
  utl::error FLW 461 "No instance of $::env(FILL_CLEAR_MASTERS) to clear fill from"
}

set removed [dict create]
set kept 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $halos $layer]} {
    incr kept
    continue
  }
  set halo [expr {round([dict get $halos $layer] * $dbu)}]
  set rect [$fill getRect]
  set hit 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$rect xMax] > $x0 - $halo && [$rect xMin] < $x1 + $halo &&
        [$rect yMax] > $y0 - $halo && [$rect yMin] < $y1 + $halo} {
      set hit 1
      break
    }
  }
  if {$hit} {
    odb::dbFill_destroy $fill
    dict incr removed $layer
  } else {
    incr kept
  }
}
set counts [lmap layer [dict keys $halos] {
  format "%s %d" $layer [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]
}]
utl::info FLW 462 "Fill shapes removed at [llength $boxes] blocks: [join $counts {, }]; $kept kept"

# The flow sources this hook after it has written the stage's database, so
# the removal is written here
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
