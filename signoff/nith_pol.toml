# ============================================================================
# nith_pol.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/nith_pol.limits.toml"
design  = "designs/nith_pol.json"

# The top's layout holds four partitions and about 40,000 cells of its own,
# so every tool gets three times its usual time-out
patience = 3

[vars]
part  = "build/pol_part/results/ihp-sg13g2/pol_part/eco3c"
views = "build/pol_part_views_tree"
# The top after its sizing stage; -D top=...nith_pol/eco3 reads the layout
# after the third ECO round, -D top=...nith_pol/base the one before them
top   = "build/nith_pol/results/ihp-sg13g2/nith_pol/eco4"

[files]
synth = "build/nith_pol/results/ihp-sg13g2/nith_pol/base/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------
# The kit's main rules and its density rules run, as at a release of a
# design over 10,000 cells. The extra rules run flat on one thread a deck:
# on the routed top they had not ended after three hours and more, with the
# two decks that had ended (density and one extra deck) clean.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nith_pol/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/nith_pol/scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/nith_pol/mbist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's LVS and its levels check take the partition from its own
# complete sign-off run
[[macro]]
name    = "pol_part"
lef     = "$views/pol_part.lef"
gds     = "$part/6_final.gds"
report  = "build/signoff/pol_part/report.json"
lib     = { slow = "$views/pol_part_slow.lib", typical = "$views/pol_part_typ.lib", fast = "$views/pol_part_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each rail enters at three taps on the south and three on the north edge,
# on its outermost TopMetal2 strap. make top-sources writes these lines from
# the floorplan database and fails where they differ.
[power]
sources.VDD = [
  ["TopMetal2", 1634.28, 41.72],
  ["TopMetal2", 1884.28, 41.72],
  ["TopMetal2", 2184.28, 41.72],
  ["TopMetal2", 1634.28, 1991.72],
  ["TopMetal2", 1884.28, 1991.72],
  ["TopMetal2", 2184.28, 1991.72],
]
sources.VSS = [
  ["TopMetal2", 1609.28, 66.72],
  ["TopMetal2", 1909.28, 66.72],
  ["TopMetal2", 2209.28, 66.72],
  ["TopMetal2", 1609.28, 1966.72],
  ["TopMetal2", 1909.28, 1966.72],
  ["TopMetal2", 2209.28, 1966.72],
]

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low until then"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]",
          "cfg_in_data[26]", "cfg_in_data[27]"]
reason = "the descriptor's unused field and two bits that neither a request header nor a data word names, both ignored by the interface datasheet (sections 2.1 and 3.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Scan mode passes rst_n around the synchronizer so that shift never resets
# the chains, so the synchronizer structure holds in the other modes only.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["scan"]
reason = "test_mode selects rst_n around the reset synchronizer, and the tester holds rst_n steady while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, which acts on the TAP asynchronously and is not synchronized by design"

# In func and mbist the setup paths from the scan inputs are false (the
# constraints give the reason: scan_en is held at 0, so no scan flop
# captures its scan data pin), and the crossing check then takes the 16
# chains that enter the partitions for asynchronous inputs. Hold stays
# timed, and the scan mode times the same paths at the shift clock.
# scripts/check_scan_in_loads.py checks on the final netlists that every
# load of these ports is a scan data pin with its enable from scan_en.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func", "mbist"]
reason = "scan data into the partitions' scan flops, which capture it only with scan_en high; func and mbist hold scan_en at 0"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.u_tap.start"]
reason = "MBIST start bit, a level written at Update-DR whose rising edge the sequencer detects after u_start_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.u_tap.tap_reset"]
reason = "TAP reset state, a registered level that aborts a run after u_tap_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.u_ctrl.busy", "u_mbist.u_ctrl.done", "u_mbist.u_ctrl.drain_wait", "u_mbist.u_ctrl.pass"]
reason = "MBIST status levels, each read in the tck domain after its own synchronizer"

# Macro results reach the TAP masked by the synchronized done, an AND on the
# data rather than a select or enable, which the crossing check counts as
# the scheme other. The counter memories' status comes from their collars'
# result registers, which the final netlist names in place of the port.
[[crossing]]
scheme = "other"
from   = ["u_part*.bist_status", "u_counter_mem.u_mem*_collar.fail", "u_counter_mem.u_mem*_collar.kind",
          "u_counter_mem.u_mem*_collar.location"]
to     = ["u_mbist.u_tap.dr"]
reason = "macro results change only while done is low and are masked by done after u_done_sync, so a Capture-DR sees zero or settled results"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The stream budgets hold in shift as in operation
[[timing.port]]
name       = "desc_*"
modes      = ["scan"]
input_ns   = [0.0, 3.3]
output_ns  = [0.0, 3.3]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "verd_*"
modes      = ["scan"]
input_ns   = [0.0, 4.2]
output_ns  = [0.0, 4.2]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "cfg_*"
modes      = ["scan"]
input_ns   = [0.0, 3.7]
output_ns  = [0.0, 3.7]
driver     = "sg13g2_buf_4"
load_ff    = 10

# The tester drives the TAP and chain 19 on tck with 40% of its period
[[timing.port]]
name       = "scan_in[19]"
input_pct  = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "scan_out[19]"
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "tms"
input_pct  = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "td*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Chains 0 to 18 and the scan controls have 60% of the clk period outside
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Clocks and asynchronous resets
[[timing.port]]
name       = "*"
driver     = "sg13g2_buf_4"
load_ff    = 10
