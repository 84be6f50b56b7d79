# ============================================================================
# cts.tcl
# Top constraints read on the built tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Counter memory clocks
# ----------------------------------------------------------------------------
# attach_macro_clocks hangs each SRAM clock pin beside the leaf buffer
# nearest to it, so the SRAM is clocked with the registers around it. The
# SRAM's read path takes most of the period (clock to output 6.98 ns at the
# slow corner), and the registers that capture its read data sit below
# clock gates that the tree clocks early. Each SRAM clock buffer therefore
# takes its input from the net up its tree branch whose arrival brings the
# SRAM pin to its target, staying within the pin's own clock net (it never
# crosses a clock gate). The target of a pin is the earlier of two:
# - SRAM_CLOCK_LEAD ns before the mean register arrival (a negative lead is
#   a lag), for every SRAM clock pin;
# - SRAM_READ_LAG ns after the earliest register that captures the read
#   data of the pin's port, but no earlier than the setup of the port's own
#   inputs allows with SRAM_INPUT_MARGIN ns left, since an earlier clock
#   takes its time from the inputs (the write data's path through the drop
#   counters' adder is long too).
# The A and B clocks of the kit's two-port SRAM time only their own port's
# pins, so each pin gets its own target. The drop counters forward both
# writes ahead of a read, so a read on port A and a write on port B to the
# same address at nearby edges never reach the counters' result.

# Earliest clock arrival of the registers that capture a port's read data,
# or "" when no register captures it. Hardened blocks and SRAMs are left
# out, as in the mean.
proc read_capture_arrival {name port} {
  set outs [get_pins -quiet "$name/${port}_DOUT*"]
  if {[llength $outs] == 0} {
    return ""
  }
  # The path ends are read before any arrival is asked for: a new search
  # frees them, and reading one after it crashed the timer
  set ends {}
  foreach path_end [find_timing_paths -from $outs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path_end endpoint]
  }
  set earliest ""
  foreach end $ends {
    if {[$end is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e6} {
        continue
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  return $earliest
}

# Worst setup slack into a port's own inputs (its clock's, not its BIST
# clock's), or "" when none is timed
proc port_input_slack {name port} {
  set inputs {}
  foreach pin [get_pins -quiet "$name/${port}_*"] {
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && $pin_name ne "${port}_CLK"
        && ![string match ${port}_BIST_* $pin_name]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 0} {
    return ""
  }
  set worst ""
  foreach path_end [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Target of one SRAM clock pin, from the mean register target
proc sram_pin_target {name pin_name mean_target} {
  set port [string index $pin_name 0]
  set now [pin_arrival [[[ord::get_db_block] findInst $name] findITerm $pin_name]]
  set capture [read_capture_arrival $name $port]
  if {$capture eq ""} {
    utl::info FLW 748 [format "%s/%s at %.3f ns: no register captures its read data, target %.3f ns" \
      $name $pin_name $now $mean_target]
    return $mean_target
  }
  set read_target [expr {$capture + $::env(SRAM_READ_LAG)}]
  set slack [port_input_slack $name $port]
  set bound ""
  if {$slack ne ""} {
    set bound [expr {$now - max(0.0, $slack - $::env(SRAM_INPUT_MARGIN))}]
    set read_target [expr {max($read_target, $bound)}]
  }
  set target [expr {min($mean_target, $read_target)}]
  utl::info FLW 749 [format "%s/%s at %.3f ns: read captured from %.3f ns, input setup %s ns, target %.3f ns" \
    $name $pin_name $now $capture [expr {$slack eq "" ? "none" : [format %.3f $slack]}] $target]
  return $target
}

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

proc net_arrival {net} {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} {
    return ""
  }
  return [pin_arrival [buffer_output $driver]]
}

proc advance_sram_pin {entry target} {
  lassign $entry name pin_name root_name
  set block  [ord::get_db_block]
  set pin    [[$block findInst $name] findITerm $pin_name]
  set buffer [[$pin getNet] getFirstDriverInst]
  set input  [buffer_input $buffer]
  set parent [$input getNet]
  set before [pin_arrival $pin]
  # Delay from the feeding net's driver to the SRAM pin
  set offset [expr {$before - [net_arrival $parent]}]
  set best $parent
  set net $parent
  while {$net ne "NULL" && [$net getName] ne $root_name} {
    set arrival [net_arrival $net]
    if {$arrival eq "" || $arrival + $offset <= $target} {
      break
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
      break
    }
    set net [[buffer_input $driver] getNet]
    # A net at the fanout limit is passed over
    if {[loads_of $net] < 8} {
      set best $net
    }
  }
  if {$best eq $parent} {
    return 0
  }
  $input disconnect
  $input connect $best
  utl::info FLW 742 [format "%s/%s from %s to %s: estimate %.3f ns, target %.3f ns" \
    $name $pin_name [$parent getName] [$best getName] $before $target]
  return 1
}

# The wire to the new net changes the pin's delay, so the walk is repeated
# on the new estimate while a pin stays over 50 ps late, three times at most
proc advance_sram_clocks {lead} {
  set block [ord::get_db_block]
  set mean [top_mean_register_arrival]
  set mean_target [expr {$mean - $lead}]
  utl::info FLW 744 [format "Mean register clock arrival %.3f ns, SRAM clock target %.3f ns" $mean $mean_target]
  set srams {}
  foreach entry $::macro_clock_nets {
    lassign $entry name pin_name
    if {[string match RM_IHPSG13_* [[[$block findInst $name] getMaster] getName]]} {
      lappend srams [linsert $entry end [sram_pin_target $name $pin_name $mean_target]]
    }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved 0
    foreach entry $srams {
      lassign $entry name pin_name root_name target
      if {[pin_arrival [[$block findInst $name] findITerm $pin_name]] > $target + 0.05} {
        incr moved [advance_sram_pin $entry $target]
      }
    }
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }
  foreach entry $srams {
    lassign $entry name pin_name root_name target
    utl::info FLW 743 [format "%s/%s clocked at %.3f ns, target %.3f ns" $name $pin_name \
      [pin_arrival [[$block findInst $name] findITerm $pin_name]] $target]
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
