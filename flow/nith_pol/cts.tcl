# ============================================================================
# cts.tcl
# Top constraints read on the built tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Counter memory clocks
# ----------------------------------------------------------------------------
# attach_macro_clocks hangs each SRAM clock pin beside the leaf buffer
# nearest to it, so the SRAM is clocked with the registers around it. The
# SRAM's read path takes most of the period (clock to output 6.99 ns at the
# slow corner), and its captures sit below clock gates that the tree clocks
# early. In run T18 the north counter memory was clocked 4.63 ns after the
# edge while its collars' result registers were clocked at 3.71 ns and the
# mean register at 3.88 ns: every failing endpoint of sign-off but the four
# scan inputs was one of its 96 read bits (-0.29 to -0.11 ns). Each SRAM
# clock buffer therefore takes its input from the net up its tree branch
# whose arrival brings the SRAM pin nearest to SRAM_CLOCK_LEAD ns before the
# mean register arrival, and no earlier, staying within the pin's own clock
# net (it never crosses a clock gate). An earlier SRAM clock takes its time
# from the write data, whose path through the drop counters' adder is long
# too (SRAM_CLOCK_LEAD in config.mk), and eases the hold of its inputs.
proc top_mean_register_arrival {} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend values $arrival
  }
  if {[llength $values] == 0} {
    utl::error FLW 741 "No register with a clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The wire to the new net changes the pin's delay, so the walk is repeated
# on the new estimate while a pin stays over 50 ps late, three times at most
proc advance_sram_clocks {lead} {
  set block [ord::get_db_block]
  set mean [top_mean_register_arrival]
  set target [expr {$mean - $lead}]
  utl::info FLW 744 [format "Mean register clock arrival %.3f ns, SRAM clock target %.3f ns" $mean $target]
  set srams {}
  foreach entry $::macro_clock_nets {
    if {[string match RM_IHPSG13_* [[[$block findInst [lindex $entry 0]] getMaster] getName]]} {
      lappend srams $entry
    }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved 0
    foreach entry $srams {
      lassign $entry name pin_name
      if {[pin_arrival [[$block findInst $name] findITerm $pin_name]] > $target + 0.05} {
        if {[llength [advance_sram_pin $entry $target]] > 0} {
          incr moved
        }
      }
    }
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }
  foreach entry $srams {
    lassign $entry name pin_name
    utl::info FLW 743 [format "%s/%s clocked at %.3f ns" $name $pin_name \
      [pin_arrival [[$block findInst $name] findITerm $pin_name]]]
  }
}

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. The tree builder left
# the root buffer of one clock gate's branch driving 16 loads (run T18,
# clkbuf_0_u_intake/_189_). Such a buffer gets a twin of the same cell on
# the same input net, placed among the loads that it takes over, so that
# the branch keeps its number of stages and its latency.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} {
      continue
    }
    set output [buffer_output $inst]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          lassign [[$pin getInst] getLocation] x y
        }
        lappend loads [list $pin $x $y]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set input_net [[buffer_input $inst] getNet]
    set feeding [expr {[loads_of $input_net] + 1}]
    if {$feeding > $limit} {
      utl::error FLW 745 "[$inst getName]: its input net [$input_net getName] would take $feeding loads"
    }
    # The loads split along the longer side of their box
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set moved [lrange $sorted [expr {$count / 2}] end]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [buffer_input $twin] connect $input_net
    [buffer_output $twin] connect $twin_net
    set sx 0
    set sy 0
    foreach load $moved {
      lassign $load pin x y
      $pin disconnect
      $pin connect $twin_net
      incr sx $x
      incr sy $y
    }
    $twin setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
    $twin setPlacementStatus PLACED
    utl::info FLW 746 "[$inst getName] drove $count clock loads: [llength $moved] now on [$twin getName]"
    incr split
  }
  utl::info FLW 747 "$split clock buffers over a fanout of $limit split"
  return $split
}

# The walk up an SRAM clock pin's branch (advance_sram_pin)
source [file join [file dirname [info script]] sram_clocks.tcl]

# Port budgets and the partitions' views count from the built tree
set ::clock_tree_built 1
read_sdc $::env(POL_FLOW_SDC)

resize_delay_buffers
attach_macro_clocks
detailed_placement
estimate_parasitics -placement
balance_edge_clocks
estimate_parasitics -placement
advance_sram_clocks $::env(SRAM_CLOCK_LEAD)
split_clock_fanout 8
detailed_placement
estimate_parasitics -placement

# test_mode reaches every clock gate's SCE, and the repair leaves a net under
# case analysis alone, which left it at 7.5 ns of slew. It is repaired with
# the case lifted.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
source $::env(PART_DIR)/report.tcl
write_stage_summary 4_cts
