# ============================================================================
# sram_clocks.tcl
# SRAM clock pins moved up their tree branch
# ============================================================================
# Each SRAM clock pin of the top is driven by a buffer of its own, hung
# beside a leaf of the tree (flow/common/macro_clocks.tcl). A pin is made
# earlier by moving its buffer's input up the branch that feeds it, to the
# first net whose arrival brings the pin to its target. The walk stays on
# the pin's own clock net: it stops at the root net that the pin was taken
# from, and at any driver that is not a tree buffer (a clock gate or a
# port). A net at the fanout limit is passed over. The procedures need
# flow/common/macro_clocks.tcl.

proc net_arrival {net} {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} {
    return ""
  }
  return [pin_arrival [buffer_output $driver]]
}

# entry: instance, pin and root net name ("" for no root but the walk's
# stops). Returns the names of the two nets whose pins changed, or {}.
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
    return {}
  }
  $input disconnect
  $input connect $best
  utl::info FLW 742 [format "%s/%s from %s to %s: estimate %.3f ns, target %.3f ns" \
    $name $pin_name [$parent getName] [$best getName] $before $target]
  return [list [$parent getName] [$best getName]]
}

# ----------------------------------------------------------------------------
# Read launch
# ----------------------------------------------------------------------------
# The SRAM's read takes most of the period (clock to output 6.98 ns at the
# slow corner), and the registers that capture the read data of a counter
# memory sit below clock gates. The routed layout's ECO rounds cut latency
# stages above late registers (flow/common/clock_trim.tcl), which moves
# those registers earlier, but no round moves an SRAM clock. In run T26
# counter memory 0's port A was then clocked 0.71 ns after the registers
# that capture its read data, and its read missed sign-off's setup by
# 0.025 ns, while its port A inputs had 3.67 ns of setup.
#
# retarget_sram_read_clocks therefore clocks each SRAM port no later than
# lag ns after the earliest register that captures its read data, as far
# as the setup of the port's own inputs allows with margin ns left: an
# earlier clock takes its time from them. The kit's two-port SRAM times
# each port's pins against that port's own clock (A_CLK, B_CLK), so each
# port has its own target. The drop counters forward both writes ahead of a
# read, so a read on port A and a write on port B to the same address at
# nearby edges never reach the counters' result.

# Earliest clock arrival of the registers that capture a port's read data,
# or "" when no register captures it. Hardened blocks and SRAMs are left
# out.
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

# Worst slack of a port's own inputs (timed by its clock, not by its BIST
# clock), on the side given (max: setup, min: hold), or "" when none is
# timed
proc port_input_slack {name port side} {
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
  foreach path_end [find_timing_paths -to $inputs -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
}

# Every SRAM clock pin (A_CLK, B_CLK) of the block. Returns the names of the
# nets whose pins changed.
proc retarget_sram_read_clocks {lag margin} {
  set block [ord::get_db_block]
  set entries {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin_name {A_CLK B_CLK} {
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      set buffer [[$pin getNet] getFirstDriverInst]
      if {$buffer eq "NULL" || ![is_clock_buffer $buffer]} {
        utl::error FLW 771 "[$inst getName]/$pin_name is not driven by a buffer of its own"
      }
      lappend entries [list [$inst getName] $pin_name]
    }
  }
  if {[llength $entries] == 0} {
    utl::error FLW 772 "No SRAM clock pin"
  }

  # Targets, all taken on the timing as loaded before any pin moves
  set moves {}
  foreach entry $entries {
    lassign $entry name pin_name
    set port [string index $pin_name 0]
    set now [pin_arrival [[$block findInst $name] findITerm $pin_name]]
    set capture [read_capture_arrival $name $port]
    set setup [port_input_slack $name $port max]
    set hold [port_input_slack $name $port min]
    if {$capture eq ""} {
      utl::info FLW 773 [format "%s/%s at %.3f ns: no register captures its read data" $name $pin_name $now]
      continue
    }
    set target [expr {$capture + $lag}]
    if {$setup ne ""} {
      set target [expr {max($target, $now - max(0.0, $setup - $margin))}]
    }
    utl::info FLW 774 [format "%s/%s at %.3f ns: read captured from %.3f ns, inputs' setup %s ns and hold %s ns, target %.3f ns" \
      $name $pin_name $now $capture [slack_text $setup] [slack_text $hold] $target]
    if {$now > $target + 0.05} {
      lappend moves [list $name $pin_name $target]
    }
  }

  set changed {}
  foreach move $moves {
    lassign $move name pin_name target
    lappend changed {*}[advance_sram_pin [list $name $pin_name ""] $target]
  }
  utl::info FLW 775 "[llength $moves] SRAM clock pins over their target, [expr {[llength $changed] / 2}] moved"
  return [lsort -unique $changed]
}
