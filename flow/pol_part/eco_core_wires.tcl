# ============================================================================
# eco_core_wires.tcl
# ECO: every signal wire inside the partition's abstract box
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
# abstract that its layout was made with.
#
# This stage reads the last round's routed layout, takes the wires of every
# net that leaves the box and routes those nets again with routing
# obstructions over the die margin on every routing layer (ECO_CORE_STEP
# route). The long wires that this gives two of E16's nets broke the
# antenna rule (254.6 to 312.0 against 200 on a trial of this stage), so the
# ECO's own antenna rounds follow, with the obstructions still in place
# (flow/common/eco_timing.tcl with ECO_FROM_ROUTED = 1), and place the fill;
# their result is kept as 5_5_core_antenna.odb.
# The last step (ECO_CORE_STEP finish) removes the obstructions, and stops
# if a net still leaves the box, if an antenna is over the limit or if the
# layout's bounding box is not the box. Only antenna diodes and fill change.
set step $::env(ECO_CORE_STEP)
source $::env(SCRIPTS_DIR)/load.tcl
if {$step eq "route"} {
  load_design 5_3_core_input.odb 5_route.sdc
} elseif {$step eq "finish"} {
  load_design 5_5_core_antenna.odb 5_route.sdc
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

# Routing obstructions over the die margin outside the box, on every
# routing layer up to the highest one that the flow routes on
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
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
      break
    }
  }
}

if {$step eq "route"} {
  set nets [outside_nets $block $::env(RESULTS_DIR)/5_6_core_input.def]
  utl::info FLW 961 "[llength $nets] nets leave the box: [lrange $nets 0 19]"

  set obstructions 0
  foreach layer $layers {
    foreach strip $strips {
      odb::dbObstruction_create $block $layer {*}$strip
      incr obstructions
    }
  }
  utl::info FLW 962 "$obstructions routing obstructions on [llength $layers] layers"

  # The antenna rounds place diodes, so the plain fill goes; the decap stays
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_core.rpt
  foreach name $nets {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      utl::error FLW 963 "$name has no route guides after global route"
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
  # The input of the antenna rounds
  write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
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
  utl::error FLW 970 "[llength [$block getObstructions]] obstructions left that this stage did not make"
}

set over [check_antennas -report_file $::env(REPORTS_DIR)/5_core_antenna.rpt]
if {$over} {
  utl::error FLW 964 "$over nets over the antenna limit after the antenna rounds"
}
set left [outside_nets $block $::env(RESULTS_DIR)/5_6_core_output.def]
if {[llength $left] > 0} {
  utl::error FLW 965 "[llength $left] nets still leave the box: [lrange $left 0 19]"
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
