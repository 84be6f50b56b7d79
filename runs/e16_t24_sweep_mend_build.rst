==========================================================
E16 and T24: the build with the zero-sweep mend
==========================================================

Purpose
=======

The partition's RTL changed at commit 62f7ff3: the zero sweep now owns the
macro ports while it runs (interface datasheet, section 5.4). The top's
constraints changed at b4cf567: ``tms`` and ``tdi`` are timed from the
falling edge of ``tck``. Both levels therefore need a new layout and a new
sign-off. This build is ``make -k -j2 signoff`` in a fresh clone with an
empty build folder of its own, started at commit b4cf567 at 16:46 UTC. It
also carries every change that build E15/T23 had been started for (port
diodes in the partition's third ECO round, the derate fold of the views,
the kept-wire stage after the third round), since E15's build folder was
lost before it finished.

The benches first
=================

The partition bench gained two runs before the mend, ``sweep_aging`` and
``sweep_writes``. Both were built with Verilator against the RTL before and
after the mend::

    before: BENCH FAIL response 0000080fffc002bc, expected 0000000000000000 after 0 idle ticks, for read stamp 52 table 2 index 1 (run sweep_aging, cycle 1373, tick 53)
    before: BENCH FAIL response 00002341f4800000, expected 0000000000000000 after 0 idle ticks, for read stamp 68 table 2 index 4 (run sweep_writes, cycle 1629, tick 69)
    after:  NOTE operations 6400 results 6400 cycles 65094 ticks 4036 / BENCH PASS   (sweep_aging)
    after:  NOTE operations 192 results 192 cycles 13982 ticks 841 / BENCH PASS      (sweep_writes)

``sweep_writes`` fails first on the port/class writes. Its flow-table
writes did not fail before the mend, because a flow-table write leaves the
next issue slot empty, so the four flow writes of the bench do not come in
four consecutive slots.

``signoff run signoff/pol_part.toml --only lock,design,bench,coverage,mutants
-j 4`` on the mended RTL (commit 62f7ff3)::

    PASS  bench        15 of 15 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 234 s

Lines 449 of 449 and branches 187 of 187 are covered; 29 of 30 mutants
(96.7%) and 15 of 20 in control logic (75%) are caught, as at E14. The
top's function checks with coverage and mutants, which CI now runs too, took
753 s beside the build: 1,021 of 1,021 lines, 528 of 530 branches, 28 of 30
and 18 of 20 mutants. The four survivors are the equivalent ones of run M3
(mutants 7, 13, 101 and 108 there, 7, 13, 103 and 110 here).

CI from a clean clone with an empty HOME at commit de0ede5 passed: ``make
ci`` took 809 s, and 13 min 29 s in all, with the partition's third ECO
round running beside it.

First pass of the partition (E16)
=================================

The partition was built from RTL to its final GDS in under two hours on
this machine: the base layout's GDS at 17:27 UTC, the first ECO round's at
17:52, the second round's kept-wire GDS at 18:19 and the third round's at
18:38. The third round put 110 diodes beside the gates of 108 input ports,
the farthest 73.26 um from its gate. Make's sign-off of the partition then
failed on setup and on capacitance, and passed every other check (DRC,
LVS, antennas, IR, power, benches on both netlists)::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.12778 ns (at least 0), u_mem/u_flow1/u_macro/A_DOUT[13] to u_access/flow1_word[13]$_DFFE_PN0P_/D; 22 of 5710 endpoints miss, by 1.221 ns in all
    FAIL  electrical  capacitance/func/slow_1p08V_125C: 4 pins over; worst u_mem/u_flow1/u_macro/A_DOUT[45] 71.43 fF (at most 64), u_mem/u_flow1/u_macro/A_DOUT[50] 69.93 fF (at most 64)
    FAIL  record  setup_slack_ns -0.12778, recorded as 0.086746 (within 0.167)

Both flow SRAMs' clock buffers hung on the last stage of a latency chain of
the tree (``u_mem/delaybuf_41`` to ``47``), so the SRAMs were clocked at
2.99 ns while the registers that take their read data were clocked from
2.48 ns on. Read by OpenSTA on the sign-off extraction, the paths into the
SRAMs had 0.97 ns (bank 0) and 1.13 ns (bank 1) of setup to spare, and
their hold 0.09 ns at the fast corner. The third round's repair had also
removed 12 buffers, among them the SRAM output buffers that the same round
had inserted, so the repair itself left the read path at -0.203 ns
(estimated) and the outputs over their limit.

Fix: commit de0ede5 adds a step to the third round's hook, after the repair
(``flow/pol_part/eco_macro_pins.tcl``). It moves each SRAM's clock buffer up
its chain to the stage that evens the SRAM's read and write setup slack,
and buffers again every SRAM output whose load is over 45 fF. Make found
every stage before the third round up to date and ran from there::

    [INFO FLW-0967] u_mem/u_flow0/u_macro: clock from u_mem/delaybuf_43_clk in place of u_mem/delaybuf_47_clk, 0.432 ns earlier (read slack 0.027 ns, write slack 0.974 ns)
    [INFO FLW-0967] u_mem/u_flow1/u_macro: clock from u_mem/delaybuf_41_clk in place of u_mem/delaybuf_47_clk, 0.639 ns earlier (read slack -0.201 ns, write slack 1.130 ns)
    [INFO FLW-0969] Buffered 9 SRAM outputs over 45 fF after the repair
    [INFO FLW-0901] With the SRAM clock taps and output buffers slow: setup -0.059 ns, hold 0.199 ns

The top's first pass reached detailed routing on the views of the first
partition pass (clock tree: setup -0.017 ns, one endpoint; global route:
130 endpoints failing, TNS -23.58 ns, hold -0.312 ns, as T21) and was
stopped there, since the partition's change gives it new views.

Second pass of the partition (E16)
==================================

The third round, its kept-wire stage and the final stage ran again and the
final GDS was written at 19:19 UTC. Make's sign-off of the partition
(``runs/excerpts/pol_part_e16_signoff.txt``), 19:32 to 19:48 UTC::

    PASS  slack        63 of 63 items passed, 237 s
    PASS  electrical   28 of 28 items passed, 237 s
    PASS  drc          3 of 3 items passed, 1187 s
    SIGNOFF PASS pol_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's own checks in make passed after it::

    PASS  decap_spares  decap 4.76%, spares 2.64% in 70 groups of 432464 um2 of cells, reach 117.1 um at (442.6, 848.8) over 55008 points at 5 um
    PASS  ir_em  drop 0.066% at full load (sign-off 0.066%), 0.082% at x1.25 against 0.750%; 0 current misses at x1.25 in 320239 grid segments (27336 inside cell pins not judged), worst share of limit: Metal1 0.11, Via1 0.02

=============================  ====================  ====================  ====================
Figure                         E14 (release 1.0)     E16, first pass       E16, second pass
=============================  ====================  ====================  ====================
Setup, slow corner             +0.087 ns             -0.128 ns (22 ends)   +0.042 ns
Hold                           0.082 ns              0.040 ns              0.039 ns
Port skew, ``clk``             0.385 ns              -                     0.498 ns (limit 0.5)
SRAM output load, worst        under 64 fF           71.43 fF              43.47 fF
Power, sign-off workload       17.24 mW              17.35 mW              17.35 mW
Placed cells                   27,020                26,973                26,981
=============================  ====================  ====================  ====================

The worst setup path now runs from the aging sweep's floor register through
its subscriber decision into the subscriber SRAM's enable (``A_MEN``). The
port skew of 0.498 ns leaves 2 ps to the limit of the specification; it
was not looked into further in this run. The record check compared the
partition's figures with ``runs/signoff.csv`` and passed, so the record
was not written again.

The partition's release run
===========================

``signoff run signoff/pol_part.toml --release -j 6 --out
build/signoff/pol_part_release`` in the build clone at de0ede5, 19:48 to
20:09 UTC, beside the top's detailed route
(``runs/excerpts/pol_part_e16_release.txt``)::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pol_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of make's run: setup +0.042 ns, hold 0.039 ns,
port skew 0.498 ns, 17.35 mW.

The stricter antenna deck on the partition alone
================================================

The kit's antenna deck made stricter as the sign-off notes describe was run
on E16's final partition GDS alone (``klayout -b -r strict.drc -rd
topcell=pol_part -rd threads=6``, 20:10 to 20:20 UTC). It flagged 10
markers on two gate shapes at one position, near (123.1, 591) um, with a
cumulative ratio of 200.09 after Metal3 (Metal2 138.0, Metal3 61.1), under
the 220 that the notes let stand. This does not settle the pending row,
which concerns the partitions' input gates under the top's long routes; the
deck has not run on T24's GDS, which does not exist yet.

The top (T24)
=============

The top was built again from its clock tree on the views of E16's second
pass. Its detailed route ended with 0 violations at about 20:09 UTC. Each
ECO round reads the previous stage's final extraction, scaled as sign-off
scales it, and reports its slack before and after the repair (estimates,
not sign-off figures)::

    eco1  before: setup -1.201 ns, hold -0.320 ns (slow), -0.147 ns (fast)   after: setup +0.158 ns, hold +0.050 ns (fast)
    eco2  before: setup -0.350 ns, hold -0.002 ns (fast)                    after: setup +0.031 ns, hold +0.050 ns (fast)
    eco3  before: setup +0.022 ns, hold +0.037 ns (fast)                    after: setup +0.037 ns, hold +0.050 ns (fast)

At 21:35 UTC the third round was in its antenna repair. The top's final
GDS, its sign-off (the routed ``tms`` and ``tdi`` paths among them), its
``--release`` run, the own checks of ``make signoff`` that read the top,
the stricter antenna deck on the top's GDS and ``make handoff`` have not
run. Make resumes from the last finished stage by content.

The top's final stage passed make's open-wire check, and make started the
top's sign-off (``signoff run signoff/nith_pol.toml -j 8``) before 21:45
UTC. It had not ended when the working session closed, so its verdict was
not read, and DRC and the record were still running. The checks that had
ended by 22:03 UTC::

    PASS  slack        60 of 60 items passed, 856 s
    PASS  electrical   28 of 28 items passed, 842 s
    PASS  clocks       24 of 24 items passed, 1112 s
    PASS  sdc          30 of 30 items passed, 1113 s
    PASS  lvs          11 of 11 items passed, 1210 s
    PASS  scan, SCAN PASS 20 chains
    FAIL  macros       10 of 11 items passed, 1173 s
            fail lef/pol_part: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on Metal4, the obstructions on Metal5 and 1 more

The top was floorplanned and placed with the partition's placed views, and
sign-off compares its partition master with the tree views' LEF. In the
placed views each layer's obstruction starts at x = 10.08 um, the core's
edge. In E16's tree views it starts at 6.575 um. A search of the final
partition database for instances and wires west of 10.08 um found none, so
the shape that widens the abstract was not found in this session. This
check fails T24 until the cause is found and either the partition or the
top's floorplan is made again.
