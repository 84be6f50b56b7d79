# ============================================================================
# view_derate_gap.tcl
# Input setup and hold of the partition, with and without its derates
# ============================================================================
# Times every input port of the partition's final layout at one corner, as
# scripts/partition_views.tcl sets it up for write_timing_model (ideal clock
# source, the propagated tree, the corner's parasitics), with each input's
# delay set to 0 and no clock uncertainty. Each port's setup requirement is
# then the period less its worst setup slack, and its hold requirement the
# negative of its worst hold slack. Both are measured twice, with the SDC's
# derates and with every derate set to 1, and written one port a line:
#
#   port setup_derated hold_derated setup_plain hold_plain
#
# A port with no timed path reads "na". Run it through the flow's run
# target with the partition's config, so that the corner's Liberty files
# are in the environment:
#
#   GAP_CORNER=slow GAP_ODB=6_final.odb GAP_SDC=pol_part_slow.sdc \
#   GAP_SPEF=slow.spef GAP_OUT=gap_slow.txt

foreach var {GAP_CORNER GAP_ODB GAP_SDC GAP_SPEF GAP_OUT} {
  if {![info exists ::env($var)]} {
    utl::error FLW 531 "view_derate_gap: $var is not set"
  }
}
switch $::env(GAP_CORNER) {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  typ     { set libs $::env(TYP_LIB_FILES) }
  default { utl::error FLW 532 "view_derate_gap: unknown corner $::env(GAP_CORNER)" }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(GAP_ODB)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
read_spef $::env(GAP_SPEF)
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} { lappend inputs $name }
}
if {![llength $inputs]} {
  utl::error FLW 533 "view_derate_gap: no input port"
}
set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $inputs]
set period [get_property [lindex [all_clocks] 0] period]

# The worst slack of one path report, or "na" where nothing is timed
proc worst_slack {port delay} {
  sta::redirect_string_begin
  report_checks -from [get_ports $port] -path_delay $delay -format end -digits 4
  set text [sta::redirect_string_end]
  if {[regexp -line {([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*\((?:MET|VIOLATED)\)} $text -> req act slack]} {
    return $slack
  }
  if {[string match "*No paths found*" $text] || [string trim $text] eq ""} {
    return na
  }
  utl::error FLW 534 "view_derate_gap: unread report for $port: $text"
}

proc measure {} {
  global inputs period
  set result {}
  foreach port $inputs {
    set setup [worst_slack $port max]
    set hold  [worst_slack $port min]
    dict set result $port [list \
      [expr {$setup eq "na" ? "na" : [format %.4f [expr {$period - $setup}]]}] \
      [expr {$hold  eq "na" ? "na" : [format %.4f [expr {-$hold}]]}]]
  }
  return $result
}

set derated [measure]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set plain [measure]

set out [open $::env(GAP_OUT) w]
puts $out "# written by scripts/view_derate_gap.tcl at the $::env(GAP_CORNER) corner from [file tail $::env(GAP_ODB)]"
puts $out "# port setup_derated hold_derated setup_plain hold_plain (ns)"
foreach port $inputs {
  puts $out "$port [dict get $derated $port] [dict get $plain $port]"
}
close $out
utl::info FLW 535 "view_derate_gap: [llength $inputs] inputs written to $::env(GAP_OUT)"
