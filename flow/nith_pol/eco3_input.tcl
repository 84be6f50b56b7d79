# ============================================================================
# eco3_input.tcl
# The third ECO round's copy of the second round's routed database, with
# its standard cells free to move again
# ============================================================================

# The second round of run T21 left 44,471 instances FIRM, where its input,
# like the first round's, had 1,348: the 1,342 spare cells, the four
# partitions and the two counter memories. That round's first antenna
# repair had stopped in its own legalization (FLW-0909 after DPL-0036), the
# one step that T20's second round did not take; it is the likely cause,
# not traced further. The detailed placer does not move FIRM cells, so the
# third round's first try upsized cells in place and its legalization left
# 8 overlaps (DPL-0033). Here every FIRM standard cell but the spares is
# PLACED again; macros stay FIRM.
set path $::env(ECO_INPUT_ODB)
read_db $path
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getType] in {BLOCK}} {
    continue
  }
  $inst setPlacementStatus PLACED
  incr freed
}
utl::info FLW 951 "$freed standard cells other than spares set from FIRM to PLACED"
write_db $path
