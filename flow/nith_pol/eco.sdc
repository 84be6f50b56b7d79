# ============================================================================
# eco.sdc
# Read by the top's timing ECO after flow.sdc
# ============================================================================

# scan_en reaches the shift enables of the TAP's data register and of the
# MBIST synchronizers, which run on tck. flow.sdc leaves scan_en free on the
# functional clocks, so that path took the functional clk-to-tck bound of
# one clk period (8.333 ns), which no sign-off mode sets: func and mbist hold
# scan_en at 0, and scan mode bounds clk to tck by one shift-clock period
# (constraints/nith_pol/scan.sdc). In run T14's ECO trial the resizer spent
# its iterations on these unreachable endpoints (-2.6 ns) and left the others.
# The path gets the scan mode's bound here.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks tck]
