# ============================================================================
# eco_size.tcl
# SRAM read clocks moved earlier, then slow weak stages on the worst setup
# paths sized up
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_input.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(POL_FLOW_SDC)

# The flow's final extraction, scaled as sign-off scales it
read_spef -corner slow $::env(RESULTS_DIR)/slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/fast.spef

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 981 [format "%s %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_slack "Before sizing"

# ----------------------------------------------------------------------------
# SRAM read clocks
# ----------------------------------------------------------------------------
# Each SRAM port is clocked no later than ECO_SRAM_READ_LAG ns after the
# earliest register that captures its read data, as far as its own inputs'
# setup allows with ECO_SRAM_INPUT_MARGIN ns left (flow/nith_pol/sram_clocks.tcl)
source [file join [file dirname [info script]] .. common macro_clocks.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
set ::clock_nets [retarget_sram_read_clocks $::env(ECO_SRAM_READ_LAG) $::env(ECO_SRAM_INPUT_MARGIN)]
report_slack "SRAM clocks moved, on the old wires"

# ----------------------------------------------------------------------------
# Stages to size
# ----------------------------------------------------------------------------
# The timing repair of the last round left the slow corner's worst paths at
# the drive strength that the tree stage gave them: single-drive buffers and
# gates on long wires, each over ECO_SIZE_DELAY_NS. Every such stage on a
# path under ECO_SIZE_SLACK_NS takes the next drive strength of its cell
# (single-drive buffers the fourfold one), which keeps its pins and so its
# wires, in passes of ECO_SIZE_PATHS paths while the margin is missed.
# Registers, latches, clock gates and hold delay cells are left alone.
proc size_pass {pass} {
  set block [ord::get_db_block]
  set paths_report $::env(REPORTS_DIR)/5_4_size_paths_$pass.rpt
  report_checks -path_delay max -corner slow -group_path_count $::env(ECO_SIZE_PATHS) -endpoint_path_count 1 \
    -slack_max $::env(ECO_SIZE_SLACK_NS) -fields {cap slew} -digits 4 > $paths_report

  set stream [open $paths_report]
  set text [read $stream]
  close $stream
  set wanted [dict create]
  set paths 0
  set in_data 0
  set clock_done 0
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      incr paths
      set in_data 0
      set clock_done 0
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set in_data 0
      continue
    }
    # The data path begins at the launching register's clock pin
    if {!$clock_done && [regexp {\^ \S+/CLK \(sg13g2_\S+\)} $line]} {
      set clock_done 1
      set in_data 1
      continue
    }
    if {!$in_data} {
      continue
    }
    if {![regexp {^\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/(\w+)\s+\((sg13g2_\w+)_(\d+)\)} $line -> delay pin_path pin base drive]} {
      continue
    }
    if {$delay < $::env(ECO_SIZE_DELAY_NS) || [regexp {^sg13g2_(s?df|dl|s?lgcp)} $base]} {
      continue
    }
    set drives [expr {$base eq "sg13g2_buf" ? {2 4 8} : {2 4}}]
    set target ""
    foreach next $drives {
      if {$next > $drive && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
        set target ${base}_$next
        break
      }
    }
    if {$target ne "" && $base eq "sg13g2_buf" && $drive == 1 && [[ord::get_db] findMaster sg13g2_buf_4] ne "NULL"} {
      set target sg13g2_buf_4
    }
    if {$target ne ""} {
      dict set wanted [string map {\\ ""} $pin_path] $target
    }
  }
  if {$paths == 0} {
    return 0
  }

  set done 0
  dict for {inst_name target} $wanted {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 983 "No instance $inst_name of the paths report"
    }
    set from [[$inst getMaster] getName]
    if {![$inst swapMaster [[ord::get_db] findMaster $target]]} {
      utl::error FLW 984 "$inst_name could not take $target"
    }
    utl::info FLW 985 "$inst_name: $from to $target"
    dict set ::sized [$inst getName] $target
    incr done
  }
  utl::info FLW 986 "Pass $pass sized $done stages on $paths paths under $::env(ECO_SIZE_SLACK_NS) ns"
  return $done
}

# Passes go on while the worst path misses the margin and stages are found
set ::sized [dict create]
for {set pass 1} {$pass <= $::env(ECO_SIZE_PASSES)} {incr pass} {
  if {[sta::worst_slack -max -corner slow] >= $::env(ECO_SIZE_SLACK_NS)} {
    break
  }
  if {[size_pass $pass] == 0} {
    break
  }
  report_slack "After pass $pass, on the old wires"
}
set sized $::sized
if {[dict size $sized] == 0 && [llength $::clock_nets] == 0} {
  utl::error FLW 989 "No SRAM clock to move and no stage to size on the paths under $::env(ECO_SIZE_SLACK_NS) ns"
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
# Only the plain fill goes, since remove_fillers would take the decap too
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement

# Every net of a sized or moved cell is routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sized $name] || ![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
# and every clock net that an SRAM clock buffer left or joined
foreach name $::clock_nets {
  dict set nets $name [$block findNet $name]
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 987 "[dict size $nets] nets of sized or moved cells and moved SRAM clocks are routed again"

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_size.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1

# The routes of the sized nets can break the antenna rule again (run T27:
# one distributor net at 357 against 200), so diodes are repaired and the
# changed nets routed again, as the flow's route stage does, while a net is
# over, ECO_SIZE_ANTENNA_ROUNDS times at most. A net still over stops the
# stage.
set round 0
while {[check_antennas] && $round < $::env(ECO_SIZE_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
}
set over [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna.rpt]
if {$over} {
  utl::error FLW 988 "$over nets over the antenna limit after sizing and $round diode repairs"
}
utl::info FLW 990 "No net over the antenna limit after sizing, $round diode repairs"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
