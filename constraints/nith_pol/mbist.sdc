# ============================================================================
# mbist.sdc
# Top-level constraints in MBIST mode
# ============================================================================

source /opt/signoff/sdc.tcl

set clk_period  8.333
set tck_period  50.0
set scan_budget 5.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# MBIST runs on the functional clock with both scan controls low
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

# Descriptor in
set_input_delay  {*}$core -max 3.3 [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 3.3 [get_ports desc_ready]
set_output_delay {*}$core -min 0.0 [get_ports desc_ready]

# Verdict out
set_output_delay {*}$core -max 4.2 [get_ports {verd_valid verd_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {verd_valid verd_data[*]}]
set_input_delay  {*}$core -max 4.2 [get_ports verd_ready]
set_input_delay  {*}$core -min 0.0 [get_ports verd_ready]

# Configuration request and response
set_input_delay  {*}$core -max 3.7 [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set_input_delay  {*}$core -min 0.0 [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set_output_delay {*}$core -max 3.7 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]

# Scan, chains 0 to 18, with 60% of the period outside
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$core -max $scan_budget [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay  {*}$core -min 0.0          [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0          [get_ports $core_scan_out]

# Chains 0 to 18 enter the partitions' and the spine's scan flops at their
# scan data pins (SCD), which a flop captures only while its scan enable
# (SCE) is high. Every such enable comes from scan_en, which this mode holds
# at 0, so no value on these ports is ever captured here. The partition
# views keep their shift arcs for the scan mode, so without this exception
# the setup check would give the port and the partition 60% of the period
# each (run T18: -0.311 ns, scan_in[13] into u_part3/scan_in[1]). Hold stays
# checked, and the scan mode times the same paths at the shift clock.
# scripts/check_scan_in_loads.py proves the premise on the final netlists
# of both levels: every load of these ports is a scan data pin whose enable
# is driven from scan_en.
set_false_path -setup -from [get_ports $core_scan_in]

# ----------------------------------------------------------------------------
# tck ports
# ----------------------------------------------------------------------------
# The tester drives tms and tdi from the falling edge of tck and samples tdo
# on the rising edge, so 40% of the period is given to the outside. The
# budget of tms and tdi counts from the falling edge (-clock_fall), which
# leaves them the 5 ns up to the capturing rising edge inside.
set test [at_mean_arrival tck]

set_input_delay  {*}$test -clock_fall -max 20.0 [get_ports {tms tdi}]
set_input_delay  {*}$test -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 20.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0  [get_ports tdo]

# Chain 19 holds the tck registers
set_input_delay  {*}$test -max 20.0 [get_ports {scan_in[19]}]
set_input_delay  {*}$test -min 0.0  [get_ports {scan_in[19]}]
set_output_delay {*}$test -max 20.0 [get_ports {scan_out[19]}]
set_output_delay {*}$test -min 0.0  [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# rst_n is asserted at any time and released through u_reset_sync. Its
# wire to the synchronizer is bounded by one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP asynchronously, bounded by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold relation to tck
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# tck and clk crossings
# ----------------------------------------------------------------------------
# The start bit and TAP reset state enter clk through two-flop synchronizers,
# and the status levels enter tck the same way. The macro results are held
# while done is high. Each crossing is bounded by one core period, so a bit
# reaches its synchronizer within one clk cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
