# ============================================================================
# eco_drc_nets.tcl
# Global-route settings, router-report nets and SRAM pins
# ============================================================================
# The hook before an ECO round's global route (PRE_GLOBAL_ROUTE_TCL). It
# sets the partition's layers and adjustments (grt.tcl) and then destroys
# the wires of every signal net that ECO_DRC_REPORT, the detailed router's
# violation report of an earlier round, names. Those nets get new guides
# from the round's global route and are routed again from scratch. The
# second round of run E13 ended its detailed route with a Metal5 short of
# u_mem/u_sub_collar/net4445 to VDD, which 30 more iterations did not mend.
# The report must exist; an empty report destroys nothing.

source [file join [file dirname [info script]] grt.tcl]

if {![info exists ::env(ECO_DRC_REPORT)] || ![file exists $::env(ECO_DRC_REPORT)]} {
  utl::error FLW 961 "ECO_DRC_REPORT is not set or names no file"
}
if {![info exists ::eco_drc_nets_done]} {
  set ::eco_drc_nets_done 1
  set block [ord::get_db_block]
  set handle [open $::env(ECO_DRC_REPORT)]
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  close $handle
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 962 "Net $name of the router report is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
      utl::info FLW 963 "$name: wire destroyed, routed again"
    }
  }
  utl::info FLW 964 "$destroyed nets of [file tail $::env(ECO_DRC_REPORT)] lose their wires"
}

# SRAM clock taps and output buffers
source [file join [file dirname [info script]] eco_macro_pins.tcl]
