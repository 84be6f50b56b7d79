# ============================================================================
# eco_core_wires.tcl
# Every signal wire of the partition's ECO rounds inside the abstract's box
# ============================================================================
# The partition's abstract covers each occupied layer with one obstruction,
# the bounding box of the block's shapes (write_abstract_lef
# -bloat_occupied_layers). The top is floorplanned and placed with the
# abstract of the placed partition, whose box is the core area joined with
# the port pins, and signed off against the abstract of the final layout.
# The two are the same only if no wire of the partition leaves that box. In
# run E16 the first ECO round's detailed route took two nets of the
# subscriber collar into the die margin west of the core (x 6.72 and 9.6 um
# against the core's 10.08 um), so the final abstract's obstructions began
# at x 6.575 um and the top's sign-off found six differences from the
# abstract that its layout was made with. Routed again after the last round
# with the margin obstructed (run E17, first pass), those two nets needed
# antenna diodes and their neighbours' new routes cost the subscriber SRAM's
# enable 50 ps of setup, which sign-off then missed by 8.3 ps: the box has
# to hold from the first round on, so that every repair sees the routes
# that stay.
#
# ECO_CORE_STEP obstruct, on the first round's input (ECO_INPUT_ODB): puts
# routing obstructions over the die margin outside the box, on every routing
# layer up to CORE_BOX_TOP_LAYER, and takes the wires of any net that
# leaves the box, so that the round routes it inside. The obstructions stay
# in the database through every round and kept-wire stage.
#
# ECO_CORE_STEP finish, after the last kept-wire stage (variant eco3c):
# removes them, and stops if another obstruction is left, if a net leaves
# the box, if an antenna is over the limit or if the written layout's
# bounding box is not the box. It changes no cell and no wire.
set step $::env(ECO_CORE_STEP)
if {$step eq "obstruct"} {
  read_db $::env(ECO_INPUT_ODB)
  set top_layer $::env(CORE_BOX_TOP_LAYER)
} elseif {$step eq "finish"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_3_core_input.odb 5_route.sdc
  set top_layer $::env(MAX_ROUTING_LAYER)
} else {
  utl::error FLW 968 "Unknown ECO_CORE_STEP $step"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The box: the core area joined with every port pin's shapes
set core [$block getCoreArea]
set bx0 [$core xMin]
set by0 [$core yMin]
set bx1 [$core xMax]
set by1 [$core yMax]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set bx0 [expr {min($bx0, [$box xMin])}]
      set by0 [expr {min($by0, [$box yMin])}]
      set bx1 [expr {max($bx1, [$box xMax])}]
      set by1 [expr {max($by1, [$box yMax])}]
    }
  }
}
set units [$block getDefUnits]
proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}
utl::info FLW 960 "Abstract box [um $bx0] [um $by0] [um $bx1] [um $by1] um"

# Nets with a routed point outside the box, read from the layout's DEF
# (a wire's bounding box is not reachable from Tcl). A point written as '*'
# repeats the previous one; the relative RECT patches are skipped here and
# covered by the bounding box check at the end.
proc outside_nets {block def_file} {
  odb::write_def $block $def_file
  set handle [open $def_file]
  set nets {}
  set in_nets 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
      set name $net
    }
    regsub -all {RECT\s*\([^)]*\)} $line {} line
    foreach {- x y} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $line] {
      if {($x ne "*" && ($x < $::bx0 || $x > $::bx1)) || ($y ne "*" && ($y < $::by0 || $y > $::by1))} {
        lappend nets $name
        break
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

# The margin strips outside the box, and the routing layers up to the top
set die [$block getDieArea]
set strips {}
if {[$die xMin] < $bx0} { lappend strips [list [$die xMin] [$die yMin] $bx0 [$die yMax]] }
if {$bx1 < [$die xMax]} { lappend strips [list $bx1 [$die yMin] [$die xMax] [$die yMax]] }
if {[$die yMin] < $by0} { lappend strips [list $bx0 [$die yMin] $bx1 $by0] }
if {$by1 < [$die yMax]} { lappend strips [list $bx0 $by1 $bx1 [$die yMax]] }
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
    if {[$layer getName] eq $top_layer} {
      break
    }
  }
}
if {[lindex $layers end] eq "" || [[lindex $layers end] getName] ne $top_layer} {
  utl::error FLW 971 "No routing layer $top_layer"
}

if {$step eq "obstruct"} {
  if {[llength [$block getObstructions]] > 0} {
    utl::error FLW 970 "[llength [$block getObstructions]] obstructions in the round's input"
  }
  set nets [outside_nets $block [file rootname $::env(ECO_INPUT_ODB)].def]
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 961 "[llength $nets] nets leave the box and lose their wires: [lrange $nets 0 19]"
  set obstructions 0
  foreach layer $layers {
    foreach strip $strips {
      odb::dbObstruction_create $block $layer {*}$strip
      incr obstructions
    }
  }
  utl::info FLW 962 "$obstructions routing obstructions on [llength $layers] layers"
  write_db $::env(ECO_INPUT_ODB)
  exit
}

# Finish: the obstructions go, each matched to a strip and layer
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[lsearch -exact $layers [$box getTechLayer]] >= 0 && [lsearch -exact $strips $have] >= 0} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $layers] * [llength $strips]} {
  utl::error FLW 969 "$removed routing obstructions found, [expr {[llength $layers] * [llength $strips]}] expected"
}
if {[llength [$block getObstructions]] > 0} {
  utl::error FLW 970 "[llength [$block getObstructions]] obstructions left that the rounds did not get"
}

set over [check_antennas -report_file $::env(REPORTS_DIR)/5_core_antenna.rpt]
if {$over} {
  utl::error FLW 964 "$over nets over the antenna limit"
}
set left [outside_nets $block $::env(RESULTS_DIR)/5_6_core_output.def]
if {[llength $left] > 0} {
  utl::error FLW 965 "[llength $left] nets leave the box: [lrange $left 0 19]"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# The written layout's bounding box, read back in a database of its own,
# is the box (the abstract's obstructions are this box)
set check_db [odb::dbDatabase_create]
odb::read_db $check_db $::env(RESULTS_DIR)/5_route.odb
set written [[[$check_db getChip] getBlock] getBBox]
set have [list [$written xMin] [$written yMin] [$written xMax] [$written yMax]]
if {$have ne [list $bx0 $by0 $bx1 $by1]} {
  utl::error FLW 966 "The layout's bounding box [lmap v $have {um $v}] um is not the box"
}
utl::info FLW 967 "Bounding box [lmap v $have {um $v}] um, $removed routing obstructions removed"
