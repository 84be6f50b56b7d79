# ============================================================================
# liberty.tcl
# Hand-off timing model of one level at one corner
# ============================================================================

source [file dirname [info script]]/load.tcl
set corner $corners

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional mode with the tree built. Port drivers are left out,
# because the model would count a driver into the arcs of its port and the
# integrator's tool counts its own driver again. In the slow partition
# model a driver on clk added 0.19 ns to the clock-to-output arcs, and one
# on scan_in[0] took 0.15 ns off its hold time. The scan controls are
# released again, so that the model keeps the shift arcs for scan mode.
set ::clock_tree_built 1

set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc $::env(HANDOFF_LOGS)/${level}_${corner}_model.sdc
set file [open $sdc w]
puts $file $text
close $file

read_sdc $sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set lib $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $lib

# The partition's input constraint arcs take the derates' share, which the
# model leaves out (scripts/view_derates.tcl); the table goes with the logs.
# The top's model keeps its arcs as written: its inputs are bounded by
# exceptions (rst_n and trst_n by set_max_delay -ignore_clock_latency) and
# by a second clock, where the fold's measure, the period less the slack,
# does not hold. Tried on T22, the fold stopped at rst_n (FLW-0513: the
# model's 3.373 ns against a measured 5.169 ns).
if {$level eq "pol_part"} {
  source [file join [file dirname [info script]] .. view_derates.tcl]
  fold_view_derates $lib $::env(HANDOFF_LOGS)/${level}_${corner}_derates.txt "$level, the $corner corner"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The model lists the supplies as signal inputs. They are written again as
# pg_pins at the corner's voltage, as the LEF and the netlist with supplies
# have them.
set file [open $lib]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage

set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER   { set type primary_power;  set supply_voltage $voltage }
    GROUND  { set type primary_ground; set supply_voltage 0.0 }
    default { continue }
  }
  append maps "  voltage_map ($name, $supply_voltage);\n"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text \
        "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text] != 1} {
    utl::error FLW 611 "No pin $name in $lib"
  }
}
regsub {\n(  nom_voltage[^\n]*\n)} $text "\n\\1$maps" text

set file [open $lib w]
puts -nonewline $file $text
close $file
