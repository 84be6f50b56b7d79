# ============================================================================
# eco_macro_pins.tcl
# SRAM clock taps and output buffers after the third repair
# ============================================================================
# Sourced from the third ECO round's hook before its global route, after the
# repair, so that the reroute takes every net changed here.
#
# Run E16's sign-off missed setup by 0.128 ns on the flow SRAMs' read paths.
# Both flow macros' clock buffers hung on the last stage of a latency chain
# (u_mem/delaybuf_41 to 47) and were clocked 0.50 ns after the registers
# that take their read data. Paths into the SRAM had 0.97 ns or more of
# setup to give, and its input hold only gains, so each SRAM's clock buffer
# is moved up its chain to the stage that evens its read and write setup.
#
# The same round's timing repair had taken away SRAM output buffers that the
# round inserted (12 removed), and sign-off read 71.4 fF on A_DOUT[45] of
# flow bank 1 against 64. Outputs over ECO_MACRO_OUTPUT_FF get a buffer at
# the pin again, after the repair.

if {![info exists ::eco_macro_pins_done]} {
  set ::eco_macro_pins_done 1
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # --------------------------------------------------------------------------
  # Clock taps
  # --------------------------------------------------------------------------
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_term [$inst findITerm A_CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set buffer [[$clock_term getNet] getFirstDriverInst]
    if {$buffer eq "NULL" || ![string match macro_clock_* [$buffer getName]]} {
      utl::error FLW 965 "$name/A_CLK is not driven by its own macro clock buffer"
    }
    set buffer_in [buffer_input $buffer]
    set tap [[$buffer_in getNet] getFirstDriverInst]

    # Setup slack of the read paths and of the paths into the SRAM. A clock
    # that comes earlier by some time gives the first that time and takes it
    # from the second, so the best tap moves the clock by half their gap.
    set read_slack 1e9
    set write_slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $iterm eq $clock_term} {
        continue
      }
      set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      if {$slack eq "" || abs($slack) > 1e6} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set read_slack [expr {min($read_slack, $slack)}]
      } else {
        set write_slack [expr {min($write_slack, $slack)}]
      }
    }
    if {$read_slack > 1e6 || $write_slack > 1e6} {
      utl::error FLW 966 "$name has no timed read or write path"
    }
    set shift [expr {0.5 * ($write_slack - $read_slack)}]

    set tap_arrival [pin_arrival [buffer_output $tap]]
    set best $tap
    set best_error [expr {abs($shift)}]
    set stage $tap
    while {[string match *delaybuf_* [$stage getName]]} {
      set stage [[[buffer_input $stage] getNet] getFirstDriverInst]
      if {$stage eq "NULL" || ![is_clock_buffer $stage]} {
        break
      }
      set error [expr {abs($tap_arrival - [pin_arrival [buffer_output $stage]] - $shift)}]
      if {$error < $best_error} {
        set best $stage
        set best_error $error
      }
    }
    if {$best ne $tap} {
      $buffer_in disconnect
      $buffer_in connect [[buffer_output $best] getNet]
      incr moved
      utl::info FLW 967 [format "%s: clock from %s in place of %s, %.3f ns earlier (read slack %.3f ns, write slack %.3f ns)" \
        $name [$best getName] [$tap getName] [expr {$tap_arrival - [pin_arrival [buffer_output $best]]}] \
        $read_slack $write_slack]
    }
  }
  utl::info FLW 968 "$moved SRAM clock buffers moved up their chains"

  # --------------------------------------------------------------------------
  # Output buffers
  # --------------------------------------------------------------------------
  set scene [sta::find_scene slow]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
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
        -buffer_name eco_macro_rebuffer_$buffered
      incr buffered
    }
  }
  utl::info FLW 969 "Buffered $buffered SRAM outputs over $::env(ECO_MACRO_OUTPUT_FF) fF after the repair"
  if {$buffered} {
    eco_legalize
    check_placement
  }
  report_slack "With the SRAM clock taps and output buffers"
}
