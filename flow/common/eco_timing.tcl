# ============================================================================
# eco_timing.tcl
# Timing and slew repair on a routed level
# ============================================================================

# Used by the partition and by the top. Settings that only one level needs
# default to the partition's behaviour:
#   ECO_MACRO_OUTPUT_MASTERS  macros whose outputs may get a buffer (all)
#   ECO_OUTPUT_PORTS          output ports that get a buffer of their own
#                             where they share a net with logic (all)
#   ECO_INPUT_PORTS           input ports that get a buffer of their own
#                             where they meet logic directly (none)
#   ECO_MAX_FANOUT            fanout limit given to the resizer (none)
#   ECO_MAX_DISPLACEMENT      legalization reach in sites and rows (the
#                             placer's default)
#   ECO_CLOCK_SPREAD          latest register clock arrival over the mean
#                             (ns) above which latency chains are cut (none)
#   ECO_PORT_DIODES           input ports (glob patterns) whose gates get
#                             a diode beside them (none); ECO_PORT_DIODE_SKIP
#                             names ports left out

# Repair on the extracted layout, for what the tree stage could not see:
# long routed wires at the SRAM outputs and the hold at the SRAM inputs.
#
# The resizer needs estimates for the nets that it changes. Without them it
# took wire-load models, under which a buffered net has no wire at all, and
# it left 35 SRAM outputs over their capacitance limit and the verd_ready
# paths at -0.269 ns (run E1). Before the resizer runs, placement estimates
# are therefore made, and the extraction is read over them again, so that
# every net keeps its extracted load until the resizer changes it.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# buffer_input and buffer_output
source [file join [file dirname [info script]] .. common macro_clocks.tcl]

# Decap cells count as fill to the legalizer, which does not move them. In
# the top's channels they took more row length than the logic (run T14: 5,562
# against 3,799 um of the east channel's 14,590), so cells that the ECO
# added there found no room, and a wider reach shoved the port registers and
# output buffers up to 1,280 um along the channel (run T15, third try),
# whose long wires then broke the antenna rule on 55 nets. With
# ECO_DECAP_CLEAR_UM set, every decap cell within that distance of a cell
# that the ECO added goes before each legalization.
proc eco_clear_decap {} {
  if {![info exists ::env(ECO_DECAP_CLEAR_UM)] || $::env(ECO_DECAP_CLEAR_UM) eq ""} {
    return
  }
  set block [ord::get_db_block]
  set reach [expr {round($::env(ECO_DECAP_CLEAR_UM) * [$block getDefUnits])}]
  set bin [expr {20 * [$block getDefUnits]}]
  set decaps [dict create]
  set added {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend decaps "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
    } elseif {![dict exists $::eco_original [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend added $inst
    }
  }
  set removed 0
  foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $decaps $bx,$by]} {
          continue
        }
        set kept {}
        foreach decap [dict get $decaps $bx,$by] {
          set d [$decap getBBox]
          if {[$d xMax] > $x0 && [$d xMin] < $x1 && [$d yMax] > $y0 && [$d yMin] < $y1} {
            odb::dbInst_destroy $decap
            incr removed
          } else {
            lappend kept $decap
          }
        }
        dict set decaps $bx,$by $kept
      }
    }
  }
  utl::info FLW 911 "Removed $removed decap cells within $::env(ECO_DECAP_CLEAR_UM) um of [llength $added] added cells"
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lassign [$inst getLocation] x y
      lappend list "[$inst getName]/[[$pin getMTerm] getName]@$x,$y,[$inst getOrient],[[$inst getMaster] getName]"
    }
    foreach pin [$net getBTerms] {
      lappend list [$pin getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc eco_mark_original {} {
  set ::eco_original [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_original [$inst getName] 1
  }
}

# Legalization within the placer's default reach, and where that fails,
# within ECO_MAX_DISPLACEMENT (um). Where that fails too, the database is
# written for inspection first.
proc eco_legalize {} {
  eco_clear_decap
  if {![catch {detailed_placement} message]} {
    return
  }
  if {[info exists ::env(ECO_MAX_DISPLACEMENT)] && $::env(ECO_MAX_DISPLACEMENT) ne ""} {
    utl::warn FLW 912 "Legalizing again within $::env(ECO_MAX_DISPLACEMENT) um"
    if {![catch {detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)} message]} {
      return
    }
  }
  write_db $::env(RESULTS_DIR)/5_4_eco_unplaced.odb
  error $message
}

# ----------------------------------------------------------------------------
# Antenna repair and the routed database
# ----------------------------------------------------------------------------
# Diodes are counted by their master, since the legalization may remove
# decap cells in the same round (run T15, fifth try: a round counted -217)
proc eco_diode_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# Pins over the limit on the routed wires, from a report of check_antennas
proc eco_antenna_pins {report} {
  set pins [dict create]
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  close $file
  return $pins
}

# One diode beside each such pin, on the pin's net
proc eco_add_diodes {block pins} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  dict for {pin net_name} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 917 "No instance for antenna pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    # Numbers go on past any diode of an earlier round, whose names this
    # round would otherwise take again (dbInst_create then returns NULL: the
    # top's second round, run T20's first try)
    while {[$block findInst eco_diode_$::eco_diodes] ne "NULL"} {
      incr ::eco_diodes
    }
    set diode [odb::dbInst_create $block $master eco_diode_$::eco_diodes]
    if {$diode eq "NULL"} {
      utl::error FLW 919 "Antenna diode eco_diode_$::eco_diodes could not be created"
    }
    incr ::eco_diodes
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  return $added
}

# Nets whose pins changed or moved since BEFORE lose their wires and get
# guides from a new global route; every other net keeps its wires
# Destroys the wires of every net whose pins changed since BEFORE (a dict
# from net_pins), routes globally again and stops if a net without wires got
# no guides; the detailed router then routes those nets along their guides
# and leaves the others' wires as they were. Returns the number of nets.
proc eco_reroute {block before label} {
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  utl::info FLW 902 "$changed nets $label are routed again"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]

  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
        && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 906 "$unguided nets without wires have no route guides after global route"
  }
  return $changed
}

proc eco_finish {block} {
  # The router's antenna check passed two nets that sign-off's check finds over
  # the ratio of 200 (run E2: 216.6 and 240.8), so the first round puts diodes
  # in from ECO_ANTENNA_MARGIN % under the limit. The repair judges the
  # global route, which no later round changes: in run T15 it found the same
  # 28 nets after its diodes had mended all of them on the routed wires, and
  # the route after its second round left four new nets over the limit. Later
  # rounds therefore judge the routed wires (check_antennas) and put a diode
  # beside each pin over the limit, until a route leaves none.
  set ::eco_diodes 0
  for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    if {$round == 1} {
      set cells_before [eco_diode_count $block]
      # The repair legalizes its diodes within the placer's default reach. In
      # the top's crowded channel mouths that left 88 of 126 diodes unplaced
      # (run T15, first try); they are then legalized with the ECO's reach.
      if {[catch {repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)} message]} {
        if {![string match *DPL-0036* $message]} {
          error $message
        }
        utl::warn FLW 909 "Antenna diodes left unplaced by the repair are legalized again"
      }
      set added [expr {[eco_diode_count $block] - $cells_before}]
      utl::info FLW 905 "Antenna round 1: $added diodes added by the repair"
    } else {
      set report $::env(REPORTS_DIR)/5_eco_antenna_$round.rpt
      set over [check_antennas -report_file $report]
      if {$over == 0} {
        utl::info FLW 916 "Antenna round $round: no net over the limit"
        break
      }
      set before [net_pins $block]
      set added [eco_add_diodes $block [eco_antenna_pins $report]]
      utl::info FLW 905 "Antenna round $round: $over nets over the limit, $added diodes added"
    }
    if {$added == 0} {
      continue
    }

    set loose 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            incr loose
          }
        }
      }
    }
    if {$loose} {
      utl::warn FLW 913 "$loose antenna diodes are connected to no net"
    }
    global_connect
    eco_legalize

    # The repair routes its own diodes globally. Diodes added here have no
    # guides, so the nets whose pins they joined or moved lose their wires
    # and are routed again, as after the timing repair (run E8: without
    # this, three rounds left the same pin at 209.78).
    if {$round > 1} {
      eco_reroute $block $before "changed by antenna round $round"
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) \
      -droute_end_iter 64 -verbose 1
  }
  set over [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna.rpt]
  if {$over} {
    utl::warn FLW 907 "$over nets over the antenna limit after $::env(ECO_ANTENNA_ROUNDS) rounds"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}

# With ECO_FROM_ROUTED = 1, the run starts again from the database that an
# earlier run wrote after its detailed route (5_4_eco_routed.odb), and only
# repairs antennas and writes the result
if {[info exists ::env(ECO_FROM_ROUTED)] && $::env(ECO_FROM_ROUTED)} {
  load_design 5_4_eco_routed.odb 5_route.sdc
  eco_mark_original
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  eco_finish [ord::get_db_block]
  exit
}

load_design 5_3_eco_input.odb 5_route.sdc

set ::clock_tree_built 1

# The cells that the routed database holds, before the ECO adds any
eco_mark_original
read_sdc $::env(POL_FLOW_SDC)
# The extraction rules are nominal only, so the corner copies scale their
# capacitance as sign-off does (1.12 slow, 0.88 fast)
read_spef -corner slow $::env(RESULTS_DIR)/slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/fast.spef

set block [ord::get_db_block]


# The spare ties' nets were named as their cells, which no Verilog netlist
# allows; they take a suffix here.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 901 [format "%s %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

report_slack "Before repair"
set before [net_pins $block]

# The spare groups keep their places. In run E3 the legalization after the
# repair spread two groups to 50.9 and 66.2 um, over the 50 um of a group.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# The edge registers' lateness is measured again on the extraction, which
# put it at 0.58 ns where placement estimates had 0.25 (run T14)
if {[info exists ::env(ECO_EDGE_CLOCKS)] && $::env(ECO_EDGE_CLOCKS)} {
  balance_edge_clocks
  report_slack "Edge clocks balanced"
}

# Latency chain stages above registers clocked over ECO_CLOCK_SPREAD (ns)
# after the mean are cut, on the extraction (flow/common/clock_trim.tcl)
if {[info exists ::env(ECO_CLOCK_SPREAD)] && $::env(ECO_CLOCK_SPREAD) ne ""} {
  source [file join [file dirname [info script]] .. common clock_trim.tcl]
  trim_late_clocks $::env(ECO_CLOCK_SPREAD) \
    [list slow $::env(RESULTS_DIR)/slow.spef fast $::env(RESULTS_DIR)/fast.spef]
  report_slack "Latency chains cut"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only the plain fill goes, since remove_fillers would take the decap too
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# An SRAM output reaches its loads over a long routed wire, which the
# resizer did not buffer (run E1: up to 103.9 fF against the 64 fF of the
# SRAM views). Every SRAM output whose extracted load at the slow corner is
# over ECO_MACRO_OUTPUT_FF gets a buffer at its pin, which drives the wire.
set scene [sta::find_scene slow]
set dbu [$block getDefUnits]
set buffered 0
set macro_masters [expr {[info exists ::env(ECO_MACRO_OUTPUT_MASTERS)] ? $::env(ECO_MACRO_OUTPUT_MASTERS) : "*"}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $macro_masters [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -of_objects [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {[$net capacitance $scene max] * 1e15 < $::env(ECO_MACRO_OUTPUT_FF)} {
      continue
    }
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $::env(ECO_MACRO_OUTPUT_BUFFER) -net $net \
      -location [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
                      [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]] \
      -buffer_name eco_macro_buffer_$buffered
    incr buffered
  }
}
utl::info FLW 903 "Buffered $buffered SRAM outputs over $::env(ECO_MACRO_OUTPUT_FF) fF"
eco_legalize

# insert_buffer keeps the net's name, and so its extraction, on the loads'
# side, and the new net from the pin to the buffer takes an estimate
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/fast.spef
report_slack "With the SRAM output buffers"

# Slow transitions count from ECO_SLEW_MARGIN % under the limit (0.75 ns of
# 2.51 ns at the slow corner), which takes weak gates off long wires (run
# E1: an o21ai_1 drove 85 fF at 1.29 ns into an output-queue register)
#
# Where a fanout limit is given, the resizer also splits the nets over it.
# The kit's Liberty limit of 8 alone does not make it act: the top's flow
# left hold buffers with 12 and 9 loads (run T14).
if {[info exists ::env(ECO_MAX_FANOUT)] && $::env(ECO_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
}
repair_design -verbose -match_cell_footprint -slew_margin $::env(ECO_SLEW_MARGIN)

# Modified nets take placement estimates, about 6% under the nominal
# extraction at equal length (run E1), hence a setup margin
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose

# Hold buffers take over every load of the net that they delay, so a second
# pass splits those that the timing repair left over the fanout limit
if {[info exists ::env(ECO_MAX_FANOUT)] && $::env(ECO_MAX_FANOUT) ne ""} {
  repair_design -verbose -match_cell_footprint -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# The scan chains are stitched after the flow buffers the ports, so a chain
# end drives its scan_out port and its functional loads from one net (run
# E2: scan_out[0], [2] and [3] with no buffer, sign-off's port_buffers), and
# scan inputs meet their flops directly (run T14: scan_in[17] to [19] at
# the top). Each such port gets a buffer of its own, next to its pin.
#
# The port's own net keeps the port's name, since a netlist names a port's
# net after the port; the logic's side takes a new name. With the names the
# other way round, run E3 wrote each buffer's input and output as one net
# (sign-off: 16 loops and 16 nets with fighting drivers on the constant
# bist_status outputs).
proc eco_port_wanted {bterm direction patterns} {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne $direction || $net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  set match 0
  foreach pattern $patterns {
    if {[string match $pattern [$bterm getName]]} {
      set match 1
    }
  }
  if {!$match} {
    return 0
  }
  # A port whose only other pin is a buffer's has one already
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc eco_buffer_port {block bterm master direction} {
  set core [$block getCoreArea]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name [string map {[ _ ] _} [$bterm getName]]
  set port_net_name [$net getName]
  if {$direction eq "OUTPUT"} {
    $net rename eco_port_in_$name
    set buffer [odb::dbInst_create $block $master eco_port_buffer_$name]
    set port_net [odb::dbNet_create $block $port_net_name]
    [buffer_input $buffer] connect $net
    $bterm disconnect
    $bterm connect $port_net
    [buffer_output $buffer] connect $port_net
  } else {
    $net rename eco_port_out_$name
    set buffer [odb::dbInst_create $block $master eco_in_buffer_$name]
    set port_net [odb::dbNet_create $block $port_net_name]
    $bterm disconnect
    $bterm connect $port_net
    [buffer_input $buffer] connect $port_net
    [buffer_output $buffer] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set port_master [[ord::get_db] findMaster $::env(ECO_MACRO_OUTPUT_BUFFER)]
set output_ports [expr {[info exists ::env(ECO_OUTPUT_PORTS)] ? $::env(ECO_OUTPUT_PORTS) : "*"}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[eco_port_wanted $bterm OUTPUT $output_ports]} {
    eco_buffer_port $block $bterm $port_master OUTPUT
    incr port_buffers
  }
}
utl::info FLW 904 "Buffered $port_buffers output ports that shared a net with logic"

set input_ports [expr {[info exists ::env(ECO_INPUT_PORTS)] ? $::env(ECO_INPUT_PORTS) : ""}]
set input_buffers 0
foreach bterm [$block getBTerms] {
  if {[eco_port_wanted $bterm INPUT $input_ports]} {
    eco_buffer_port $block $bterm $port_master INPUT
    incr input_buffers
  }
}
utl::info FLW 908 "Buffered $input_buffers input ports that met logic directly"

# With ECO_PORT_DIODES set, the gates on input ports' nets get a diode
# beside them, and with ECO_MACRO_DIODE_UM the SRAM inputs on long nets
# (flow/common/port_diodes.tcl)
set port_diodes  [expr {[info exists ::env(ECO_PORT_DIODES)] && $::env(ECO_PORT_DIODES) ne ""}]
set macro_diodes [expr {[info exists ::env(ECO_MACRO_DIODE_UM)] && $::env(ECO_MACRO_DIODE_UM) ne ""}]
if {$port_diodes || $macro_diodes} {
  source [file join [file dirname [info script]] .. common port_diodes.tcl]
}
if {$port_diodes} {
  set port_diode_skip [expr {[info exists ::env(ECO_PORT_DIODE_SKIP)] ? $::env(ECO_PORT_DIODE_SKIP) : ""}]
  if {[eco_port_diodes $block $::env(ECO_PORT_DIODES) $port_diode_skip] == 0} {
    utl::error FLW 956 "ECO_PORT_DIODES names no input port that reaches a gate"
  }
}
if {$macro_diodes} {
  eco_macro_input_diodes $block $::env(ECO_MACRO_DIODE_UM)
}
global_connect
eco_legalize
check_placement

if {$port_diodes} {
  if {[eco_port_diode_close $block]} {
    check_placement
  }
  eco_port_diode_reach $block
}
if {$macro_diodes} {
  eco_macro_diode_reach $block
}

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------
# With ECO_DECAP_REFILL, decap goes back into the rows that the repair left
# free, up to DECAP_PCT of the cell area, since the cells cleared for the
# repair's room took the top under its share (run T15: 3.55% after 1,111
# were removed). The router then clears old wires from their Metal1.
proc eco_decap_share {block} {
  set dbu [$block getDefUnits]
  set cells 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_decap_* [$master getName]]} {
      set decap [expr {$decap + $area}]
    } elseif {![$master isBlock] && ![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $decap]
}

if {[info exists ::env(ECO_DECAP_REFILL)] && $::env(ECO_DECAP_REFILL)} {
  lassign [eco_decap_share $block] cell_area decap_area
  set missing [expr {$::env(DECAP_PCT) / 100.0 * $cell_area - $decap_area}]
  if {$missing > 0} {
    set_pdnsim_net_voltage -net VDD -voltage 1.08
    analyze_power_grid -net VDD
    insert_decap -target_cap $missing -cells {sg13g2_decap_8 12.7008 sg13g2_decap_4 7.2576}
    global_connect
  }
  lassign [eco_decap_share $block] cell_area decap_area
  set share [expr {100.0 * $decap_area / $cell_area}]
  utl::info FLW 914 [format "Decap after the repair %.0f um2, %.2f%% of %.0f um2 of cells" \
    $decap_area $share $cell_area]
  if {$share < $::env(DECAP_MIN_PCT)} {
    utl::error FLW 915 [format "Decap after the repair %.2f%%, under %s%%" $share $::env(DECAP_MIN_PCT)]
  }
  check_placement
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------
# Only the nets that the repair changed or moved lose their wires; every
# other net keeps its routing and so its extraction. A full global and
# detailed route after the repair moved those nets too and lost 0.48 ns of
# the repair's slack (run E4), and a full detailed route along the old guides
# spent half an hour on each of its later iterations (run E5). Global route
# gives every net new guides, which the detailed router follows only for the
# nets that have no wires. The incremental global route is not used: with it
# running, repair_timing stopped on a wire that no longer reached its pin
# (GRT-0703), and started after the repair it left the new nets unrouted
# (1,097 nets without guides, run E6).
report_slack "After repair"
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
eco_reroute $block $before "changed or new after the repair"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

eco_finish $block
