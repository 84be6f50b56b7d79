# ============================================================================
# eco3_refill.tcl
# Hook of the top's third ECO round ahead of its global route: the second
# round's hook (route layers, partition-edge antenna cells, decap into free
# rows) without its renaming of antenna diodes
# ============================================================================

# flow/nith_pol/eco_refill.tcl ends by calling refill_decap and then
# rename_round_diodes, which renames every eco_diode_N to eco1_diode_N. In
# this round the eco_diode_N cells are the second round's, and the first
# round's eco1_diode_N names are taken, so the renaming would stop the run
# (FLW-0947). Its refill names its cells eco_refill_decap_N from 0, which
# the second round's refill has taken, so odb returned no instance for the
# first one (the second try of this round: invalid command name "NULL").
# The second round's stamp hashes eco_refill.tcl, so it is read here as it
# is, without its two closing calls and with this round's own name for the
# refill cells, and only the refill is run.
set refill_path [file join [file dirname [info script]] eco_refill.tcl]
set refill_stream [open $refill_path]
set refill_text [read $refill_stream]
close $refill_stream
if {![regsub {\nrefill_decap\nrename_round_diodes\n*$} $refill_text "\n" refill_text]} {
  utl::error FLW 949 "$refill_path does not end with its calls of refill_decap and rename_round_diodes"
}
if {[regsub -all {eco_refill_decap_} $refill_text {eco3_refill_decap_} refill_text] != 1} {
  utl::error FLW 952 "$refill_path does not name its refill cells in one place"
}
eval $refill_text
refill_decap
