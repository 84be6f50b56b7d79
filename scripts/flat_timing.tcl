# ============================================================================
# flat_timing.tcl
# Flat timing of the top with four partition netlists
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

proc fail {reason} {
  puts "FLAT FAIL $::mode $::corner: $reason"
  exit 1
}

# A step passes only if it prints no warning or error, because a name that
# is not found in a netlist, an SDC or a SPEF is reported as a warning.
proc step {name script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set log [open $::report.log a]
  puts $log "# $name\n$text"
  close $log
  if {$status} {
    fail "$name: $message"
  }
  set problems [regexp -all -line -inline {^(Warning|Error).*$} $text]
  if {[llength $problems]} {
    fail "$name: [llength $problems] warning(s), first: [lindex $problems 0]"
  }
}

file delete -force $report.log

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow    { set cells slow_1p08V_125C; set macros slow_1p08V_125C }
  fast    { set cells fast_1p32V_m40C; set macros fast_1p32V_m55C }
  typ     { set cells typ_1p20V_25C;   set macros typ_1p20V_25C }
  default { fail "unknown corner" }
}

# The cells' Liberty is the flow platform's, which sign-off reads too. The
# kit's own copy is a later revision (0.1.4 against 0.1.3) whose delays run
# about 3% longer, which read as a 0.29 ns miss inside the partition in
# run T15.
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$macros.lib
}

set top_netlist  $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set part_spef    $::env(FLAT_PART_SPEF)
set sdc          $::env(FLAT_SDC)

foreach file [concat $libraries $top_netlist $part_netlist $top_spef $part_spef $sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $libraries {
  step "read_liberty [file tail $library]" { read_liberty $library }
}
step "read_verilog [file tail $part_netlist]" { read_verilog $part_netlist }
step "read_verilog [file tail $top_netlist]" { read_verilog $top_netlist }
step "link_design nith_pol" {
  if {![link_design nith_pol]} {
    error "link failed"
  }
}

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail "$instance is not a hierarchical instance of the partition netlist"
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Final netlists carry their clock trees. Placed netlists are timed with ideal
# clocks, because their unbuffered clock nets give slews of several ns.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(FLAT_CLOCKS) ne "ideal"} {
  fail "unknown clock model $::env(FLAT_CLOCKS)"
}
set ::chosen {}
# With FLAT_REFERENCES, each at_mean_arrival call of the SDC is replaced by
# the reference register that sign-off chose for that clock, read from the
# constraints that it wrote for this mode and corner (flat_timing.sh).
if {[info exists ::env(FLAT_REFERENCES)] && $::env(FLAT_REFERENCES) ne ""} {
  set resolved $::env(FLAT_REFERENCES)
  if {![file readable $resolved] || [file size $resolved] == 0} {
    fail "missing input $resolved"
  }
  set file [open $resolved]
  set text [read $file]
  close $file
  set references {}
  foreach {-> clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict lappend references $clock $pin
  }
  dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
      fail "[llength $pins] reference registers of $clock in [file tail $resolved]: $pins"
    }
    dict set references $clock [lindex $pins 0]
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  set calls [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $text]
  if {![llength $calls]} {
    fail "no at_mean_arrival call in [file tail $sdc]"
  }
  foreach {call clock} $calls {
    if {![dict exists $references $clock]} {
      fail "no reference register of $clock in $resolved"
    }
    set pin [dict get $references $clock]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    dict set ::chosen $clock $pin
  }
  set sdc $report.sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
step "read_sdc [file tail $sdc]" { read_sdc $sdc }

# The SPEF comes after the SDC, since a set_load read after it is not timed
# until the parasitics are read again.
step "read_spef [file tail $top_spef]" { read_spef $top_spef }
foreach instance $partitions {
  step "read_spef -path $instance" { read_spef -path $instance $part_spef }
}

# Drivers without loads (unused Q_N, ignored input bits) have no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
set unannotated_first ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  set object [get_pins -quiet $name]
  if {[llength $object] == 1} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver '$name' not found in the design"
  }
  # A pin with no net gives the string NULL, which the queries below would
  # each warn of (9,238 warnings a mode on T22)
  if {$net eq "NULL"} {
    set net {}
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    if {$unannotated_first eq ""} {
      set unannotated_first $name
    }
  }
}
if {$unannotated} {
  fail "$unannotated loaded nets without parasitics, first at $unannotated_first"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained

set setup [worst_slack -max]
set hold  [worst_slack -min]

set file [open $report w]
puts $file [format "%-16s %s" mode $mode]
puts $file [format "%-16s %s" corner $corner]
puts $file [format "%-16s %s" clocks $::env(FLAT_CLOCKS)]
puts $file [format "%-16s %s" top_netlist $top_netlist]
puts $file [format "%-16s %s" part_netlist $part_netlist]
puts $file [format "%-16s %s" top_spef $top_spef]
puts $file [format "%-16s %s" part_spef $part_spef]
puts $file [format "%-16s %s" sdc $sdc]
dict for {clock pin} $::chosen {
  puts $file [format "%-16s %s %s (sign-off's)" reference $clock $pin]
}
puts $file [format "%-16s %.3f" setup_wns_ns $setup]
puts $file [format "%-16s %.3f" hold_wns_ns $hold]
puts $file [format "%-16s %d" unconstrained $unconstrained]
puts $file ""
puts $file $text
close $file

sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# An infinite slack means that no path of that kind was timed
set summary [format "setup %.3f ns, hold %.3f ns, %d unconstrained endpoints" $setup $hold $unconstrained]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no setup or hold path timed ($summary)"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack ($summary)"
}
if {$mode eq "func" && $unconstrained > 0} {
  fail "unconstrained endpoints in func ($summary)"
}
puts "FLAT PASS $mode $corner: $summary"
exit 0
