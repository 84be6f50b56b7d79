# ============================================================================
# eco2.sdc
# Implementation constraints of the top's second ECO round
# ============================================================================

source flow/nith_pol/flow.sdc

# The reset into the partitions. Flat timing of run T19 (both final
# netlists, sign-off's slow extraction) found recovery at -0.122 ns into
# u_part3's counter-memory collar registers, where the top's own timing
# through the partition's view had +0.24 ns at u_part3/rst_n: the view asks
# 1.74 ns of setup at rst_n, and the flat path from that pin to the collar
# registers needs 0.36 ns more. The view is left as it is for this round;
# the top's reset tree, from the synchronizer's clock pin to each partition's
# rst_n, gets 2.20 ns in place of up to 2.53 ns, which leaves about 0.2 ns
# for the flat check at u_part3. The bound is tighter than the clock's own
# check on these paths, so it adds no slack that sign-off would not see;
# sign-off's SDC does not carry it. The value covers the view's setup, which
# the check subtracts from it: 2.20 + 1.74 ns.
set_max_delay 3.94 -ignore_clock_latency \
  -from [get_pins {u_reset_sync/stage2$_DFF_PN0_/CLK}] -to [get_pins {u_part*/rst_n}]
