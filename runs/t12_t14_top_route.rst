.. ============================================================================
.. t12_t14_top_route.rst
.. Top runs T12 to T14: tracks, pin rows and placement region
.. ============================================================================

=======================================================
T12 to T14: tracks, pin rows and the placement region
=======================================================

All three ran on 8 threads with the partition views of run E7, from the
floorplan on (T14 from global placement on).

Cause
=====

Run T10's detailed route fell from 43,557 to 6,688 violations in five
iterations of 22 to 43 minutes on 4 threads, most of them Metal2 shorts and
spacing. Three causes were found in its databases.

- The top kept the platform's tracks, 0.42 um apart across on the upright
  layers and 0.48 um apart up the others. The cells' grid is 0.48 um
  across and 3.78 um (nine times 0.42 um) up, so most cell pins stood off
  track. The partition makes its own tracks on that grid.
- The partition's 291 signal pins lie on Metal3 in one column, 0.42 um
  apart, on the partition's own tracks. With the copies on the margin's
  line, 1,020 of the 1,164 pins lay off the top's Metal3 tracks, each
  between two tracks, so that no two neighbours could both be reached on
  track.
- The last progress report of T10's detailed route (iteration 5) held
  6,187 of its 6,383 violations in the 300 x 200 um above the south
  counter memory's pin edge, 11,564 of them naming nets of the merge. The
  global placement of T13 showed why: the spine's placement region held
  both counter memories, but global placement counts only a group's own
  fixed cells as obstacles in its region (the log gave the spine region
  no fixed instances). It put 1,063 cells over the memories, most of the
  merge's order queue over the south one, and the legalizer then packed
  them against that memory's pin edge:

  ::

      bin x 2050 y 350: pins 1010 util 73% u_merge/u_order_queue 187
      bin x 2150 y 300: pins  996 util 99% u_merge/u_order_queue 162
      median pins/bin 405 bins 666          (50 um bins, T13 global route)

Fix
===

T12 took the partition's track script into the top (MAKE_TRACKS). It was
stopped in its floorplan once the pin rows were understood, and T13 added
them: each row of partition copies now stands on the first Metal3 track
that its pins land on, and the floorplan stops with FLW-0642 on any pin
off track (0 in T13; 1,020 when the check is run on T10's database). The
copies move into the channel by 0.12 and 0.24 um, the channel narrows from
39.84 to 39.48 um, and the outline is unchanged.

T13's first detailed-route iteration ended at 29,710 violations in 17.5
minutes, against T10's 43,557, with 9,919 Metal2 and 5,150 Metal3 shorts.
It was stopped once its placement was read, and T14 adds the counter
memories to the spine's group. Global placement then puts 102 cells over
them, the order queue lies 350 um further north, and the densest 50 um
square after legalizing holds 774 pins.

=================================  ==========  ==========  ==========
Item                               T10         T13         T14
=================================  ==========  ==========  ==========
Threads                            4           8           8
Cells over the memories, gp        -           1,063       102
Densest 50 um square, pins         -           1,010       774
Setup WNS after the tree (ns)      -2.775      -2.848      -2.845
Global route wirelength (m)        4.40        4.47        4.24
Tracks used                        28.6%       28.5%       26.8%
Global route overflow              0           0           0
Setup / hold at global route (ns)  -2.394 /    -2.466 /    -2.520 /
                                   -0.332      -0.303      -0.242
Detailed route, iteration 0        43,557      29,710      24,068
=================================  ==========  ==========  ==========

T14's detailed route reached no violations in eight iterations and 32
minutes (24,068, 8,818, 7,786, 199, 6, 2, 2 and 0). Each round of the
flow's antenna repair after it then added diodes and routed again:

::

    [INFO GRT-0012] Found 34 antenna violations.
    [INFO GRT-0015] Inserted 57 diodes.
    [INFO GRT-0012] Found 2 antenna violations.
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 1 diodes.

The fourth check found none, and the step ended after 75 minutes in all.
The flow's final report, on its nominal extraction, gives:

=================================  ==========
Item (T14, flow's final report)    Figure
=================================  ==========
Setup WNS / TNS, slow (ns)         -2.166 / -674.5
Failing setup endpoints            600
Hold WNS, slow / fast (ns)         -0.324 / -0.149
Failing hold endpoints             26
Cells                              40,491
Decap                              5.00% of cell area
Slew and capacitance violations    0
=================================  ==========

The worst setup path is the scan enable's two-cycle path, which only the
flow's SDC times, then the west port's head_valid into a distributor
queue's out_valid (-1.09 ns).

GDS
===

The flow's metal fill takes the partition's smaller shapes on Metal1 to
Metal5 (flow/nith_pol/fill.tcl, since merged with the partition's into flow/common/fill.tcl), and flow/common/activ_fill.py then draws
the spine's and channels' Activ fill. Read with the macros' shapes, the
script grew to 42 GB and was stopped by the kernel after 25 minutes, so
for the top it no longer reads inside the macros and keeps 1.5 um from
them (11 minutes). It placed 10,061 squares, 37,055 um2, and the Activ
outside the macros reached 36.43%.

Sign-off
========

``signoff run signoff/nith_pol.toml -j 8 --record`` on T14's layout. The
checks that had ended when this record was written:

::

    PASS  equiv        6 of 6 items passed, 242 s
    PASS  placement    3 of 3 items passed, 246 s
    PASS  antenna      1 of 1 items passed, 257 s
    PASS  grid         7 of 7 items passed, 287 s
    FAIL  structure    5 of 6 items passed, 174 s
      fail unread_input: 7 unread inputs not listed under [[allow]] ...
    FAIL  electrical   18 of 28 items passed, 514 s
      fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_merge/g_verdict_queue[1]
        .u_verdict_queue/hold9736/X 12 (at most 8), ...hold9759/X 9 (at most 8)
      fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[17], ...
    FAIL  slack        49 of 60 items passed, 523 s
      fail setup/func/slow_1p08V_125C: -1.6893 ns (at least 0), u_west_port/head_valid
        to u_distributor/g_queue[3].u_queue/out_valid; 666 of 16463 endpoints miss
      fail hold/func/slow_1p08V_125C: -0.28464 ns (at least 0), u_merge/g_verdict_queue[1]
        .u_verdict_queue/slot[47] to ...read_ptr[3]/SCD; 19 of 16453 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.15779 ns ...; 27 of 16453 endpoints miss
    FAIL  crossings    9 of 13 items passed, 542 s
      fail unlisted/func: 50 crossings with no [[crossing]] entry:
        u_counter_mem.u_mem0_a_collar.fail (clk) to u_mbist.u_tap.dr[279] (tck), ...
    PASS  constrained, exceptions, clocks, sdc, macros, coverage, gatesim,
          routing, power, rtl, ir, bench, parasitics, corners

DRC had not ended when the session did. The density deck and one of the
other decks wrote reports with no violation; one deck, run flat on one
thread over the whole top, was still running after three hours. LVS had
extracted the layout but not compared it, and mutants, levels, goals and
the record had not printed, so the run wrote no figures to
runs/signoff.csv.

Two of the failures are gaps in the configuration, mended after the run:
the seven unread inputs are the descriptor's unused field and two bits of
the configuration words that the interface datasheet ignores (sections 2.1
and 3.1), and the MBIST status crossing named the counter memories'
status port, where the final netlist has the collars' result registers.
Named so, the crossing failed as the scheme qualified, since the TAP masks
the results with an AND on the synchronized done rather than a select or
enable, which the check counts as the scheme other; it is now listed so,
with its reason. ``signoff run --only structure,crossings`` on the same
layout then passed both (7 of 7 and 13 of 13 items).
The rest want a timing ECO on the routed top, which the top does not have
yet. The hold misses lie on scan links inside verdict queue 1, where the
flow's hold buffers also broke the fanout limit, and the seven scan ports
are the ones that the partition's ECO buffers in its own layout.

Own checks on T14
=================

===================================  ==========================================
Check                                Result
===================================  ==========================================
TM2.bR, top GDS                      pass, 79 merged shapes, no pair
Decap and spares, top                fail: decap 5.00%, spares 2.11% in 122
                                     groups, reach 119.9 um, but 10 groups
                                     span over 50 um (up to 119.5 um)
MBIST, both final netlists           pass, 18 of 18 in 6,106 cycles
Flat timing, slow                    fail: setup -1.887 ns, hold -0.355 ns
Flat timing, fast                    fail: hold -0.205 ns
Idle power, both final netlists      fail: 18.53% of full load (limit 15%)
Clock-pin slew script                no clock-path slew limit in the SDC,
                                     nothing checked
Antenna, kit deck made stricter      9 gates over 200 (up to 1,032), one in
                                     the west channel, eight in partitions
===================================  ==========================================

The spare groups were whole after placement (no group over 50 um). The
clock tree's repair and legalization moved ten of them (group 19 to 71.8
um), and the antenna cells' legalization at global route widened them
further: the spare cells are held only while the spare step legalizes.
Flat timing first failed on 15,702 SPEF warnings, since the flow's final
netlist leaves out the antenna diodes whose pins the extraction names;
scripts/timing_netlist.tcl writes the netlists with them.

Idle power read 13.51% on the top's synthesized netlist without parasitics.
On the final netlists the clock tree takes 81% of the idle power (13.08 of
15.59 mW), with 398 sg13g2_buf_16 delay buffers that the tree builder put
in for latency balancing, 118 in the top and 70 in each partition. The
stricter antenna deck counts a diode only if the layers up to the one
judged join it to the gate; its nine gates have not been traced yet.
