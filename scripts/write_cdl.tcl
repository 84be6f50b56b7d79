# ============================================================================
# write_cdl.tcl
# Transistor-level netlist of the partition's final layout, for the top's LVS
# ============================================================================

# Sign-off's LVS of the top takes a hardened block as clean only from a
# sign-off run of its own in which DRC and LVS both passed, or from its SPICE
# netlist. The partition's DRC stays open on TM2.c (a TopMetal2 density that
# a block without TopMetal2 cannot meet), so the top's LVS reads this netlist:
# one subcircuit whose instances name the kit's cells and SRAM macros, in the
# pin order of their own CDL.
#
#   CDL_ODB      the partition's final database
#   CDL_OUT      the netlist to write
#   CDL_MASTERS  the kit's CDL files of every master it places

read_db $::env(CDL_ODB)
foreach file $::env(CDL_MASTERS) {
  if {![file exists $file]} {
    utl::error FLW 951 "No CDL file $file"
  }
}
# Fill, decap and antenna cells are written too, since the extracted layout
# holds their devices. Without -include_fillers, write_cdl left out 43,254
# of the E7 partition's 70,224 instances, which the count below caught.
write_cdl -include_fillers -masters $::env(CDL_MASTERS) $::env(CDL_OUT)

# Every instance must have become an instance line of the netlist
set expected [llength [[ord::get_db_block] getInsts]]
set file [open $::env(CDL_OUT)]
set written 0
while {[gets $file line] >= 0} {
  if {[string match X* $line]} {
    incr written
  }
}
close $file
if {$written != $expected} {
  utl::error FLW 952 "$written instances written for $expected in the database"
}
utl::info FLW 953 "$written instances written to [file tail $::env(CDL_OUT)]"
