# ============================================================================
# pol_part.toml
# Sign-off configuration of the partition
# ============================================================================

include = "signoff/pol_part.limits.toml"
design  = "designs/pol_part.json"

[vars]
part = "build/pol_part/results/ihp-sg13g2/pol_part/eco3c"

[files]
synth = "$part/1_2_yosys.v"
odb   = "$part/6_final.odb"
gds   = "$part/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pol_part/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/pol_part/scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pol_part/mbist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Constant and unread ports
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
  "bist_status[9]", "bist_status[10]", "bist_status[11]", "bist_status[12]",
  "bist_status[25]", "bist_status[26]", "bist_status[27]", "bist_status[28]",
  "bist_status[41]", "bist_status[42]", "bist_status[43]", "bist_status[44]",
  "bist_status[57]", "bist_status[58]", "bist_status[59]", "bist_status[60]",
]
reason = "the zero field [11:9] and the port flag [12] of each macro result, which a single-port macro never sets (interface datasheet, section 8.2)"

[[allow]]
what   = "unread_input"
names  = ["bist_cmd[26]", "bist_cmd[27]", "bist_cmd[28]", "bist_cmd[29]", "bist_cmd[30]", "bist_cmd[31]"]
reason = "the zero field of the MBIST command, which the controller drives low (interface datasheet, section 5.4)"

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low until then"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input but reset, scan and the two ready inputs is registered at the
# edge and every output leaves a register, so 60% of the period is given to
# the top. The reset fans out to every register and keeps 60% inside.
[[timing.port]]
name       = "rst_n"
input_pct  = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# The ready inputs go straight to the output queue's clock-gate enable, a
# gate whose clock arrives about 0.7 ns ahead of the registers' mean, so
# they keep 60% inside too. In the top they leave the merge's verdict-queue
# registers: flat timing of run T15 had verd_ready at the partition pins
# 0.93 ns after that register's clock, with 3.76 ns of slack to the gate.
# 3.33 ns is 40% of the functional period, rounded down as in the SDC.
[[timing.port]]
name       = "verd_ready"
input_ns   = [0.0, 3.33]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "rsp_ready"
input_ns   = [0.0, 3.33]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "sg13g2_buf_4"
load_ff    = 10
