# ============================================================================
# timing_netlist.tcl
# Final netlist with its antenna diodes, for flat timing
# ============================================================================

# The flow's 6_final.v leaves out every physical-only cell, the antenna
# diodes too, whose pins the extracted SPEF still names (15,702 warnings on
# run T14's top, which flat_timing.sh fails on). This netlist keeps the
# diodes and leaves out fill, decap and the other physical cells.
# Run with openroad: TIMING_ODB is the final database, TIMING_NETLIST the
# Verilog to write.
read_db $::env(TIMING_ODB)

set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_FEEDTHROUGH}
        || [string match ENDCAP* [$master getType]]
        || [string match sg13g2_fill_* [$master getName]]
        || [string match sg13g2_decap_* [$master getName]]} {
      lappend removed [$master getName]
    }
  }
}

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
write_verilog -remove_cells $removed $::env(TIMING_NETLIST)
puts "TIMING NETLIST [file tail $::env(TIMING_NETLIST)]: $diodes antenna cells kept, [llength $removed] physical masters left out"
