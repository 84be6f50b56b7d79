# ============================================================================
# partition_views.tcl
# Partition abstract and one Liberty corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set out    $::env(VIEW_DIR)

switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  typ     { set libs $::env(TYP_LIB_FILES) }
  default { utl::error FLW 501 "Unknown corner $corner" }
}

foreach lib $libs {
  read_liberty $lib
}
read_db $source
utl::info FLW 502 "Views of [file tail $source] at the $corner corner"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top is timed with ideal clocks until its own tree is built, so the
# views keep the partition's clock ideal too. Otherwise every arc carries
# the partition's insertion delay (2.3 ns at the slow corner) that the top's
# tree will later balance. VIEW_PROPAGATED=1 gives the views for that tree.
if {[info exists ::env(VIEW_PROPAGATED)] && $::env(VIEW_PROPAGATED)
    && [regexp {^[4-6]_} [file tail $source]]} {
  set ::clock_tree_built 1
}

# The port driver is left out, because write_timing_model would count its
# delay into every arc. The scan controls stay free so that the model keeps
# the shift arcs, which the top's scan mode needs.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc $out/pol_part_$corner.sdc
set file [open $sdc w]
puts $file $text
puts $file "unset_case_analysis \[get_ports {scan_en test_mode}\]"
close $file
read_sdc $sdc

# The corner's parasitics where given, the routed layout's own extraction
# where it exists, placement estimates before that
set spef [file rootname $source].spef
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
  if {![file exists $spef]} {
    utl::error FLW 506 "No parasitics $spef"
  }
}
if {[file exists $spef]} {
  utl::info FLW 507 "Parasitics from [file tail $spef]"
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name pol_part_$corner $out/pol_part_$corner.lib

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# write_timing_model leaves set_timing_derate out, so the input constraint
# arcs take the derates' share here (scripts/view_derates.tcl)
source [file join [file dirname [info script]] view_derates.tcl]
fold_view_derates $out/pol_part_$corner.lib $out/pol_part_$corner.derates \
  "the $corner corner from [file tail $source]"

# ----------------------------------------------------------------------------
# Abstract and pin side
# ----------------------------------------------------------------------------
# The partition is drawn as the north-west copy, so the spine edge is east.
# The check reads the LEF back, because that is what the top is built from.
# One session writes it, the slow one.
if {$corner eq "slow"} {
  set lef $out/pol_part.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file

  set width ""
  set pin ""
  set off_edge {}
  set signal_pins 0
  set low 1e9
  set high -1e9
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set use SIGNAL
      continue
    }
    if {$pin eq ""} {
      continue
    }
    regexp {^\s*USE\s+(\S+)} $line -> use
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {$use eq "SIGNAL"} {
        incr signal_pins
      }
      set pin ""
      continue
    }
    if {$use ne "SIGNAL" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      continue
    }
    if {abs($x1 - $width) > 0.001} {
      lappend off_edge $pin
    }
    set low  [expr {min($low, $y0)}]
    set high [expr {max($high, $y1)}]
  }

  if {$width eq "" || $signal_pins == 0} {
    utl::error FLW 503 "No size or no signal pins found in $lef"
  }
  set off_edge [lsort -unique $off_edge]
  if {[llength $off_edge] > 0} {
    utl::error FLW 504 "[llength $off_edge] pins off the east edge: [lrange $off_edge 0 9]"
  }
  utl::info FLW 505 [format "%d signal pins on the east edge, y %.2f to %.2f um, outline %s x %s um" \
    $signal_pins $low $high $width $height]
}
