=========================================================================
E19, T27 and T28: SRAM read clocks moved in the top's last ECO stage
=========================================================================

Purpose
=======

Top T26 missed sign-off's setup by 0.025 ns on 13 endpoints, at counter
memory 0's read into ``u_drop_counters`` (``e18_t26_fill_antenna_build``),
and its record check failed excepted_endpoints (18,958 against the 18,964
recorded from T25). This build mends the first at its cause, finds the
cause of the second, and runs ``make signoff`` once from a clean checkout.

The build machine was new, so both levels were built from an empty build
folder. Make ran in a clone of commit 265494c (the partition, its views
and the top's placement), then ``make -j2 signoff`` in a clean checkout of
commit f4b9a84, which resumed by content: the partition's stages and the
top's placement were taken as built, the top was built from its clock
tree on, and every sign-off run and own check ran.

Partition E19
=============

E19 is E18's flow inputs built again. Its figures equal E18's: make's
sign-off run gave SIGNOFF PASS with 30 checks, setup +0.024 ns
(``u_sweep/floor[0]`` into ``u_mem/u_sub/u_macro/A_MEN``), hold +0.040 ns
at the fast corner, clock port skew 0.498 ns, 17.36 mW, DRC with the
kit's extra rules and LVS clean (``runs/excerpts/pol_part_e19_signoff.txt``).

Cause of the late read launch
=============================

Each SRAM clock pin of the top is driven by a buffer of its own, which the
clock tree stage hangs beside a leaf of the tree and then moves up its
branch to 0.30 ns after the mean register arrival. On this build's tree
(placement parasitics)::

    [INFO FLW-0744] Mean register clock arrival 4.149 ns, SRAM clock target 4.449 ns
    [INFO FLW-0743] u_counter_mem/u_mem0/u_macro/A_CLK clocked at 4.417 ns

The registers that capture counter memory 0's read data were then clocked
at 4.225 ns, 0.19 ns before the SRAM (late arrivals at the slow corner).
Each ECO round, on the extraction, balances the edge registers again and
cuts latency chain stages above registers clocked over 0.40 ns after the
mean (``flow/common/clock_trim.tcl``; the first round cut 11 stages above
1,908 register clock pins). No stage moved an SRAM clock. On the third
round's extraction the capture registers were clocked at 3.963 ns and
port A at 4.297 ns (late arrivals); setup takes the capture clock's early
arrival, 5% derated, and T26's sign-off path put it at 3.59 ns against
the SRAM's 4.30 ns. The read path (6.98 ns of the SRAM's clock-to-output
and one buf_8) missed by 0.025 ns there.

A first mend at the clock tree stage (commits 62753be, 531fb36) targeted
each pin at 0.25 ns after its capture registers there. It moved nothing
beyond the mean's target (capture at 4.22 ns, target 4.47 ns), since the
gap opens only in the ECO rounds, and was taken back.

Mend
====

The top's last ECO stage (``eco4``, ``flow/nith_pol/eco_size.tcl``) now
begins with ``retarget_sram_read_clocks`` (``flow/nith_pol/sram_clocks.tcl``):
on the third round's extraction, scaled as sign-off scales it, each SRAM
port (A_CLK, B_CLK) is clocked no later than ``ECO_SRAM_READ_LAG`` (0.25
ns) after the earliest register that captures its read data, as far as
its own inputs' setup allows with ``ECO_SRAM_INPUT_MARGIN`` (0.30 ns)
left. The kit's two-port SRAM times each port's pins against that port's
clock only, so the ports move apart. The pin's buffer takes its input from
a net up its branch, never across a clock gate; the two clock nets whose
pins change are routed again with the sized cells' nets. The sizing passes
follow as before.

The stage's log on this build (T27)::

    [INFO FLW-0981] Before sizing slow: setup -0.032 ns, hold 0.064 ns
    [INFO FLW-0774] u_counter_mem/u_mem0/u_macro/A_CLK at 4.297 ns: read captured from 3.963 ns, inputs' setup 3.664 ns and hold 0.085 ns, target 4.213 ns
    [INFO FLW-0774] u_counter_mem/u_mem0/u_macro/B_CLK at 4.296 ns: read captured from 4.333 ns, inputs' setup 0.352 ns and hold 0.045 ns, target 4.583 ns
    [INFO FLW-0774] u_counter_mem/u_mem1/u_macro/A_CLK at 4.097 ns: read captured from 4.064 ns, inputs' setup 3.512 ns and hold 0.086 ns, target 4.314 ns
    [INFO FLW-0774] u_counter_mem/u_mem1/u_macro/B_CLK at 4.098 ns: read captured from 4.482 ns, inputs' setup 0.049 ns and hold 0.106 ns, target 4.732 ns
    [INFO FLW-0742] u_counter_mem/u_mem0/u_macro/A_CLK from u_counter_mem/u_mem0/delaynet_43_clk to u_counter_mem/u_mem0/delaynet_42_clk: estimate 4.297 ns, target 4.213 ns
    [INFO FLW-0775] 1 SRAM clock pins over their target, 1 moved
    [INFO FLW-0986] Pass 1 sized 32 stages on 5 paths under 0.05 ns
    [INFO FLW-0981] After pass 1, on the old wires slow: setup 0.132 ns, hold 0.064 ns
    [INFO FLW-0987] 165 nets of sized or moved cells and moved SRAM clocks are routed again
    [WARNING FLW-0988] 1 nets over the antenna limit after sizing

Only counter memory 0's port A was over its target, and it moved by one
latency stage. The rule compares late arrivals at the slow corner on both
sides, while setup takes the capture clock's early arrival, so the gap
that setup sees is about 0.2 ns larger than the lag: the rule moves the
pin less than its stated lag. That is a weakness of the measure, listed
as open; it was found on reading this log and left as it is in this
build.

Make's sign-off of T27 (``runs/excerpts/nith_pol_t27_signoff.txt``):
SIGNOFF FAIL, 29 checks passed. Setup +0.087 ns in func and mbist at the
slow corner, still at counter memory 0's read into
``u_drop_counters/memory_0_data[8]`` (T26: -0.025 ns), hold +0.035 ns at
the fast corner, from ``u_drop_counters/sweep_addr[6]`` into counter
memory 0's ``B_ADDR[6]``, so the paths into the memories hold. DRC, LVS,
levels, electrical, clocks (``clk`` port skew 0.424 ns, clock-pin slew
121.3 ps) and static drop (0.349%) pass. The antenna check failed::

    fail nets: 1 nets break an antenna rule: u_distributor/net2141 on Metal3 at u_distributor/g_queue[3].u_queue/fanout2135/A (ratio 357.02, at most 200.00)

This net is one of those that the sizing stage routes again; the stage
checked antennas after its route but only warned. The stricter deck
(``make check-antenna-strict``, 1,264 s) failed on the same place: 10
markers over 220, worst 474.3 at (1934.045, 583.140). The record check
stood open on excepted_endpoints (18,958 against 18,964) under its
pending row. Make stopped at the failed sign-off, so the own checks that
follow it (the top's layout checks, flat timing, the final netlists'
MBIST, scan load and idle power, and the edge DRC) did not run.

Antenna repair in the stage (T28)
=================================

Commit 9d7bce4 repairs diodes and routes the changed nets again while a
net is over the limit, up to ``ECO_SIZE_ANTENNA_ROUNDS`` (3) times, as the
flow's route stage does, and stops the stage if a net stays over. Make
ran the stage again in the clean checkout pulled to 9d7bce4 (``make
top-eco``)::

    [INFO FLW-0990] No net over the antenna limit after sizing, 1 diode repairs


Excepted endpoints
==================

Sign-off counts, for each exception, the endpoints of the paths that
match it, in every mode, and sums them (excepted_endpoints). The facts of
an early run on this build's placed top (``signoff run --early``) give
18,918: 1,135 in ``func``, 1,135 in ``mbist`` and 16,648 in ``scan``,
of which 7,438 twice under the ``rst_n`` exceptions (``set_max_delay`` and
``set_false_path -hold``, lines 105 and 107 of the scan constraints).

An own STA session listed the endpoint pins of the paths from ``rst_n``
and from ``trst_n`` in ``scan`` (``find_timing_paths -path_delay min_max
-from``, on the constraints that sign-off resolved for that mode), on the
placed, clock tree and global route databases of this build:

=================  ======  ======  ===================================
Database           rst_n   trst_n  Pins added to the placed list
=================  ======  ======  ===================================
placed             7,438   331
clock tree         7,438   331     none
global route       7,442   332     antenna_in_226/A, antenna_in_521/A,
                                   antenna_in_883/A, antenna_in_1178/A,
                                   ANTENNA_69/A
final (T27)        7,452   333     the same five and ANTENNA_150 to 153,
                                   ANTENNA_198 to 203, ANTENNA_162
=================  ======  ======  ===================================

An exception from a port bounds the path to every load pin that it
reaches, and an antenna diode's pin is such a load. The diodes on the
nets that the reset ports reach are placed by the flow's antenna repair
and pin diodes at global route and by the ECO rounds, so their number
changes with each layout; each adds one endpoint under each exception
from its port (two in ``scan`` for ``rst_n``). Without the diodes the
lists are equal, so the exceptions cover the same paths. The record's
figure was renewed with ``--record`` (below).

T28's record run (``signoff run signoff/nith_pol.toml --record --only
antenna,slack,exceptions,routing,electrical,clocks``, commit 9d7bce4,
``runs/excerpts/nith_pol_t28_record.txt``) passed those six checks and
wrote the figures that moved: setup +0.086577 ns (the same path as T27),
hold +0.035399 ns, excepted_endpoints 18,958 and wire length 3.279e6 um.
Its record check failed only on the pending row, under which nothing
failed any more; commit 3133987 removed the row and committed
``runs/signoff.csv``.

Final sign-off run
==================

``make -j3 -o signoff-pol_part signoff`` in the clean checkout pulled to
commit 3133987, with E19's sign-off taken as made (its inputs are
unchanged since f4b9a84), 03:22 to about 04:10 UTC
(``runs/excerpts/nith_pol_t28_signoff.txt``)::

    PASS  drc          3 of 3 items passed, 2424 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nith_pol: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.087 ns and hold +0.035 ns as in the record run, ``clk`` port
skew 0.424 ns, clock-pin slew 121.3 ps, static drop 0.348%, 90.67 mW.
The own checks of the same run::

    PASS  strict antenna: no ratio over 220 (28 markers between 200 and 220)
    PASS  edge DRC: 0 markers in 4 bands
    PASS  scan, SCAN PASS 20 chains
    check_scan_in_loads: PASS (19 scan data pins with SCE from scan_en, 16 through partition scan inputs)
    PASS  tm2_spacing  nith_pol, layer 134/0, 79 merged shapes, 0 pairs under 5 um beside a line over 5 um for over 50 um
    PASS  decap_spares  decap 4.59%, spares 2.23% in 122 groups of 895210 um2 of cells, reach 117.5 um at (1727.6, 148.8) over 74536 points at 5 um
    PASS  ir_em  drop 0.348% at full load (sign-off 0.348%), 0.436% at x1.25 against 1.250%; 0 current misses at x1.25 in 615785 grid segments
    PASS  func slow: setup 0.024 ns, hold 0.063 ns, 0 unconstrained endpoints
    PASS  func fast: setup 2.468 ns, hold 0.035 ns, 0 unconstrained endpoints

(flat timing passed in all three modes at both corners; the tap currents
were 11.36 to 13.77 mA a tap, 75.55 mA on VDD and 75.56 mA on VSS.)
MBIST on both final netlists passed (``PASS  seed 1: 18 of 18 macros
pass, 6106 cycles (limit 50000)``). Idle power, the last step, was still
running when this record was committed, so it has no verdict here.

The two levels were thus signed off in two ``make signoff`` runs of two
commits whose partition inputs are equal, not in one run of one commit.

Figures
=======

========================  ==============  ==============  ==============
Figure                    T26 (sizing)    T27             T28
========================  ==============  ==============  ==============
Setup, slow corner        -0.025 ns       +0.087 ns       +0.087 ns
Endpoints that miss       13              0               0
Hold                      +0.044 ns       +0.035 ns       +0.035 ns
Antenna, sign-off         passes          1 net, 357.0    passes
Verdict                   FAIL            FAIL            PASS, 31 checks
Power                     90.67 mW        90.67 mW        90.67 mW
========================  ==============  ==============  ==============

Open
====

- The SRAM read-clock rule measures the capture registers with their late
  arrival; setup takes their early arrival, so the pin moves less than its
  stated lag. Counter memory 0's read is still the top's worst path, at
  +0.087 ns.
- The hold of the zero sweep's address into counter memory 0's port B is
  the top's worst hold, +0.035 ns at the fast corner.
