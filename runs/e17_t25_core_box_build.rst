==========================================================
E17 and T25: the partition's routes inside its abstract
==========================================================

Purpose
=======

Run T24's sign-off failed its macros check: "lef/pol_part: 6 differences
from the LEF that the layout was made with", the obstructions on Metal1 to
Metal5 and one more (``e16_t24_sweep_mend_build``). This build finds the
cause, mends it in the partition flow, and builds the partition and the
top again in the E16/T24 build clone, whose build folder survived. Make
resumes there from the last finished stage, by content.

Cause
=====

``write_abstract_lef -bloat_occupied_layers`` covers each occupied layer
with one obstruction, the bounding box of the block's shapes. The top is
floorplanned and placed with the abstract of the placed partition
(``3_place.odb``), whose bounding box is the core area joined with the
port pins: 10.08 10.71 1459.2 964.53 um. The top's sign-off compares its
partition master with the abstract of the final layout, whose
obstructions began at x = 6.575 um.

A read of the DEF of each of E16's final layouts for routed points west of
the core's edge (10.08 um) found two nets, from the first ECO round on::

    base   none
    eco    u_mem/u_sub_collar/net4487  Metal4 at x 9.6 um, y 228.9 to 371.7 um
           u_mem/u_sub_collar/net4491  Metal2 at x 6.72 um, y 214.2 to 372.1 um
    eco2w, eco3w  the same two nets

The router used the die margin between the die's west edge and the core.
Nothing stops it there, and the earlier search in the database had looked
at instances and not at these wires.

First mend: a stage after the last round (E17, first pass)
==========================================================

Commits f5aaa49 and 2a02cbf added a stage after the third round's kept-wire
stage (variant ``eco3c``): it took the wires of every net that leaves the
box, routed them again with routing obstructions over the die margin on
Metal1 to Metal5, ran the ECO's antenna rounds and removed the
obstructions. On E16's kept-wire layout the reroute alone left three nets
over the antenna limit (254.6 to 312.0 against 200: the two rerouted nets
and a neighbour, ``u_access/net2229``); with the antenna rounds (4 diodes)
none was over, and the layout's bounding box was the placed abstract's.
In make's build the tree views' LEF then equalled the placed views' LEF
(``diff`` of the two files: no difference).

Make's sign-off of the partition then failed on setup alone (29 checks
passed)::

    FAIL  slack        61 of 63 items passed, 211 s
            fail setup/func/slow_1p08V_125C: -0.008338 ns (at least 0), u_sweep/floor[0]$_DFFE_PN0P_/Q to u_mem/u_sub/u_macro/A_MEN; 1 of 5710 endpoints miss, by 0.008338 ns in all
            fail setup/mbist/slow_1p08V_125C: -0.008338 ns (at least 0), (the same path)

E16 had met this endpoint by 0.042 ns. The path runs through the
subscriber collar's buffer chain ``wire4526``, ``wire4525``, ``wire4524``
to the subscriber SRAM's enable; the two rerouted nets are in the
neighbouring chains of the same collar (``wire4527`` and ``wire4531``).
The first detailed-route iteration of the reroute reported 391
violations, so the router also moved neighbouring wires, and no timing
repair followed. Hold (0.039 ns), port skew (0.498 ns) and every other
check were as at E16.

Second mend: the box holds from the first round on (E17)
========================================================

Commit 15ce97c puts the obstructions on the first ECO round's input
(``flow/pol_part/eco_core_wires.tcl``, step ``obstruct``, run on the
round's copy of the base layout). They stay in the database through every
round and kept-wire stage, so every repair sees the routes that stay. A
net that already leaves the box in the base layout loses its wire there,
and the round routes it inside (E17's base layout had none). The
``eco3c`` stage now only removes the obstructions and stops if another
obstruction is left (FLW-0970), if their count is not the strips times the
layers (FLW-0969), if a net leaves the box (FLW-0965), if an antenna is
over the limit (FLW-0964) or if the written layout's bounding box is not
the box (FLW-0966).

The stage's checks were run on bad inputs: on E16's kept-wire layout with
the obstructions added it stopped with "FLW-0965 2 nets leave the box:
u_mem/u_sub_collar/net4487 u_mem/u_sub_collar/net4491", and on that layout
without them with "FLW-0969 0 routing obstructions found, 15 expected". On
E17's base layout after the ``obstruct`` step it passed (0 nets out, 15
obstructions removed, bounding box 10.080 10.710 1459.200 964.530 um).

The partition (E17)
===================

Make (``make -k -j2 signoff`` in the build clone at commit 15ce97c, from
00:18 UTC) ran the three ECO rounds again on E16's base layout, with the
obstructions on from the first round's input. Each round's own estimates
on the previous stage's scaled extraction (not sign-off figures)::

    eco1  before: setup -1.035 ns   after: setup -0.364 ns, hold 0.102 ns (slow); 6,085 nets routed again; 41 antenna diodes
    eco2  before: setup -0.328 ns   after: setup -0.159 ns, hold 0.205 ns (slow); 814 nets routed again; 14 antenna diodes
    eco3  before: setup -0.092 ns   after the repair, the SRAM clock taps and output buffers: setup +0.021 ns, hold 0.193 ns (slow)

The third round's hook took flow bank 0's clock from ``delaybuf_42`` (0.534
ns earlier; E16: ``delaybuf_43``) and flow bank 1's from ``delaybuf_41``
(0.640 ns), and buffered 9 SRAM outputs again. The ``eco3c`` stage found 15
obstructions, removed them and read the bounding box 10.080 10.710 1459.200
964.530 um. The tree views' LEF is the placed views' LEF byte for byte
(``cmp``).

Make's sign-off of the partition (``signoff run signoff/pol_part.toml -j
8``, 01:20 to 01:35 UTC): **SIGNOFF PASS**, 30 checks, record check
passed.

====================================  ===========  ===========
Figure                                E17          E16
====================================  ===========  ===========
Setup, slow corner                    +0.030 ns    +0.042 ns
Worst setup endpoint                  ``u_mem/u_sub/u_macro`` A_MEN from ``u_sweep/floor[0]`` (both)
Hold, every corner                    0.040 ns     0.039 ns
Clock port skew (limit 0.5 ns)        0.496 ns     0.498 ns
Power, sign-off workload              17.36 mW     17.35 mW
Placed cells                          26,981       26,981
Static drop, sign-off                 0.065%       -
Router and DRC violations             0, 0         0, 0
====================================  ===========  ===========

Make's own checks on the partition passed: the layout cases, decap 4.76%
and spares 2.64% in 70 groups with a reach of 117.1 um, and a static drop
of 0.081% at 1.25 x full load against 0.750% (worst share of a limit:
Metal1 0.11).

``signoff run signoff/pol_part.toml --release -j 4`` with an output folder
of its own, on E17 at commit 15ce97c (01:36 to 02:00 UTC): **SIGNOFF
PASS**, 30 checks, record check passed (excerpt
``runs/excerpts/pol_part_e17_release.txt``).

The top (T25)
=============

The top's floorplan and placement were kept (the placed views did not
change), and make built it again from its clock tree on E17's tree views:
the tree at 01:19 UTC, the detailed route with 0 violations, and the three
ECO rounds' final GDS at 03:01 UTC. Each round's estimates on the previous
stage's scaled extraction (not sign-off figures)::

    eco1  before: setup -1.188 ns, hold -0.409 ns (slow), -0.162 ns (fast)   after: setup +0.134 ns, hold +0.050 ns (fast)
    eco2  before: setup -0.447 ns, hold -0.009 ns (fast)                    after: setup -0.003 ns, hold +0.050 ns (fast)
    eco3  before: setup -0.235 ns, hold +0.030 ns (fast)                    after: setup +0.001 ns, hold +0.051 ns (fast)

The second and third rounds' antenna repair added 23 and 2 diodes and
left no net over the limit.

Make's sign-off of the top (``signoff run signoff/nith_pol.toml -j 8``)
started at 03:01 UTC. The checks that had ended by 03:17 UTC::

    PASS  antenna      1 of 1 items passed, 56 s
    PASS  crossings    14 of 14 items passed, 196 s
    PASS  bench        16 of 16 items passed, 216 s
    PASS  electrical   28 of 28 items passed, 271 s
    PASS  slack        60 of 60 items passed, 273 s
    PASS  scan, SCAN PASS 20 chains
    PASS  clocks       24 of 24 items passed, 630 s
    PASS  sdc          30 of 30 items passed, 700 s
    PASS  macros       11 of 11 items passed, 766 s
    PASS  routing      6 of 6 items passed, 768 s
    PASS  power        4 of 4 items passed, 788 s

The macros check that failed T24 passes: the partition master that the top
was made with and the tree views' LEF are the same file. The worst paths
in sign-off's timing reports, read from
``build/signoff/nith_pol/timing/MODE/CORNER``::

    setup, slow, func and mbist   +0.0048 ns  u_counter_mem/u_mem0/u_macro to u_drop_counters/memory_0_data[2]
    hold, fast, every mode        +0.0302 ns  u_drop_counters/memory_1_data[14] to u_distributor/g_queue[2].u_queue/slot[114]
    scan, slow, setup             +2.308 ns   tdi to u_mbist/u_tap/dr[0] (tdi timed from the falling edge of tck)

Setup is met by 4.8 ps, against T22's +0.040 ns: the third round's repair
reached +0.001 ns on its own estimate, where T24's had reached +0.037 ns.

By 03:36 UTC ir, gatesim, LVS (11 of 11), rtl and mutants had passed as
well. The run ended with::

    PASS  drc          3 of 3 items passed, 2570 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 18964, recorded as 18996 (within 0.02)
    SIGNOFF FAIL nith_pol (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

(excerpt ``runs/excerpts/nith_pol_t25_signoff.txt``)

The recorded figures in ``runs/signoff.csv`` are T22's, from its
``--record`` run. The two counts differ by 32 endpoints (0.17%); why the
check fails that figure under a 2% bar was not looked into. A ``--record``
run of T25 (a complete run of about 45 minutes) would write T25's figures;
it did not fit in this session.

Not yet run on T25
==================

- A ``--record`` run and ``signoff run signoff/nith_pol.toml --release``.
- The own checks of ``make signoff`` that read the top: flat timing in
  every mode, decap and spares, static drop and strap current, tap
  currents, TopMetal2 spacing, scan shift, MBIST and idle power on the final
  netlists, four-state at gate level. Make did not reach them, since they
  follow the top's sign-off.
- ``make handoff``.

The stricter antenna deck of the sign-off notes ran on T25's GDS from
03:03 to 03:24 UTC and wrote 8 markers, at two gate shapes near (1455.5,
1214.0) and (1455.5, 1216.0) um, in the categories Ant.b_Metal4,
Ant.b_Metal5, Ant.b_TopMetal1 and Ant.b_TopMetal2 (two each). They were
not traced to cells and their ratios were not read, so the pending row
``antenna_strict`` stays as written. Make resumes from the last finished
stage, by content.
