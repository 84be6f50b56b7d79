.. ============================================================================
.. t22_release_signoff.rst
.. Sign-off of the release build's top (run T22), make signoff, the release
.. runs and the hand-off
.. ============================================================================

=====================================================
T22: sign-off of the release build, and release runs
=====================================================

This record follows ``runs/t21_release_top.rst``, which ends with the top's
third ECO round (run T22) built in the release clone at commit bf3221b. The
same clone and build folder went on from there. Its commit moved to c9b8e2e
(README, picture and records) and then b49fdd1, which wrote T22's rows into
``runs/signoff.csv`` (the figures that the record check compares) and
changed ``signoff/pending`` and the records. No flow input changed after
bf3221b, and make found every stage of both levels up to date by content. Times are UTC, from the tools'
own logs and the make log's line stamps.

1. Invocations
==============

=============  =======  ================================================================
Time           Commit   What ran
=============  =======  ================================================================
17:32 - 18:48  c9b8e2e  ``signoff run signoff/nith_pol.toml -j 8 --record`` on T22's
                        final database and GDS (its own folder), so that the top's
                        rows of ``runs/signoff.csv`` come from the layout that the
                        release runs read. The file was committed as b49fdd1 and
                        the clone brought to that commit.
17:32 - 18:12  c9b8e2e  The stricter antenna deck of the sign-off notes on T22's final
                        GDS, one thread (section 3).
18:49 - 22:00  c9b8e2e  ``make -k -j2 signoff``: both levels' sign-off in make and
                        every own check of ``make signoff`` (section 4); the clone
                        was brought to b49fdd1 at 18:52.
18:49 - 19:17  c9b8e2e  ``signoff run signoff/nith_pol.toml --release -j 6`` on T22,
                        its own folder: SIGNOFF FAIL, a run that could not read its
                        input (section 5). It was started beside make's own run, whose
                        partition sign-off empties ``build/signoff/pol_part`` at its
                        start; the top's run reads the partition's report from there.
19:24 - 20:50  b49fdd1  The same release run again, in a new folder, once make's
                        partition sign-off had written its report: SIGNOFF PASS
                        (section 5).
19:35 - 21:03  b49fdd1  ``make handoff``: the partition's set first, the whole set
                        once make's top sign-off had written its extraction (section 6).
=============  =======  ================================================================

2. T22's complete sign-off
==========================

``signoff run signoff/nith_pol.toml -j 8 --record`` (excerpt in
``runs/excerpts/nith_pol_t22_record.txt``), 76 minutes::

    PASS  slack        60 of 60 items passed, 1614 s
    PASS  lvs          11 of 11 items passed, 2101 s
    PASS  mutants      2 of 2 items passed, 2418 s
    PASS  drc          3 of 3 items passed, 4547 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nith_pol: 30 passed; not applicable: frozen, rebuilt, faults, record

From its report, against T21's release run (the second ECO round) and T20
(the last top signed off before the release build, on partition E12):

==============================  ==================  ==================  ==================
Figure                          T20 (E12 views)     T21 (eco2)          T22 (eco3)
==============================  ==================  ==================  ==================
Setup, slow corner, func        +0.126 ns           -0.006 ns           +0.040 ns
Hold, fast corner               +0.047 ns           +0.033 ns           +0.033 ns
Hold, slow corner               -                   -                   +0.046 ns
Port skew, func, slow, ``clk``  0.486 ns            0.460 ns            0.461 ns (limit 0.5)
Clock-pin slew, typical         107.0 ps            105.6 ps            105.5 ps (limit 150)
Static drop, full load          0.330%              0.330%              0.331% (limit 1%)
Power, sign-off workload        89.86 mW            89.86 mW            89.85 mW
Block mutants, all / control    28 of 30, 18 of 20  28 of 30, 18 of 20  28 of 30, 18 of 20
Cells (area)                    894,383 um2         894,372 um2         894,799 um2
==============================  ==================  ==================  ==================

- Setup: the worst endpoint is now the south counter memory's read into its
  collar (``u_counter_mem/u_mem0/u_macro/A_DOUT[30]`` to
  ``u_mem0_a_collar/bist_din[30]``), the path on which the second round's
  repair had stalled, at +0.040 ns; the own STA estimate of the previous
  record read +0.04 ns at the same pin. The clock-gate enable that T21
  missed by 6 ps is no longer the worst path.
- Hold: the fast corner's worst is ``u_drop_counters/memory_1_data[12]`` into
  a distributor queue slot's scan input, +0.033 ns.
- Recovery from ``u_reset_sync/stage2``, worst into a verdict queue's slot
  register: +1.642 ns at the slow corner (the copies' registers are timed
  through the partition's views here; flat timing reads them, section 4).
- Coverage of the block bench: lines 100% (1,017), branches 99.6% (527 of
  529).

3. Stricter antenna deck
========================

The kit's antenna deck made stricter as the sign-off notes describe (a
diode counts only if the layers up to the one judged join it to the gate),
on T22's final GDS, 40 minutes on one thread: 56 markers on 12 gate shapes
of 6 cells (T20: 54 markers at 12 gate positions). The cells at the
markers were found by reading the top's final database at each marker, and
for those inside a copy the partition's final database at the marker's
position in the copy's frame:

===================  ===============  ===============  ====================================
Position (um)        Cumulative       Largest step     Cell
===================  ===============  ===============  ====================================
(1422, 1230)         682.6            Metal4 572.5     ``u_part0``, hold4211 on ``bist_cmd[17]``
(2405, 809)          281.1            Metal3 275.9     ``u_part3``, hold4105 on ``op_data[48]``
(1404, 793)          267.0            Metal4 136.7     ``u_part2``, hold4249 on ``bist_cmd[15]``
                                                       (T20: 270.9 on the same port)
(1404, 1218)         235.3            Metal3 219.4     ``u_part0``, hold4241 on ``bist_cmd[9]``
(1855, 1019)         201.1            Metal3 195.3     ``u_cfg_decoder/_1230_``
(355, 686)           201.1            Metal3 178.5     a gate inside ``u_part2``
===================  ===============  ===============  ====================================

Four are over the 220 that the notes let stand, each a partition hold
delay cell (``sg13g2_dlygate4sd3_1``) on an input port, 47 to 65 um inside
the copy's spine edge. ``scripts/pin_net_layers.tcl`` on T22's final
database shows how the top's route joins each pin's diode:

- ``u_part0/bist_cmd[17]``: the diode ``antenna_in_9`` through a 21.6 um
  Metal5 jog, while 467 um of Metal4 reach the pin's Metal3 stub;
- ``u_part0/bist_cmd[9]``: the diode ``antenna_in_32`` through Metal4,
  above the pin's Metal3 wire (43.7 um);
- ``u_part2/bist_cmd[15]``: the diode ``antenna_in_610`` through Metal5;
- ``u_part3/op_data[48]``: the diode ``antenna_in_1042`` on Metal2 beside
  the pin. The deck still counts no diode at this gate's Metal3 step; that
  was not explained.

The kit's deck counts a diode whatever layer joins it, so only the stricter
deck sees the first three. Sign-off's own antenna
check passes on T22. The row ``antenna_strict`` of ``signoff/pending``
holds these figures; mending it needs a rebuild of both levels.

4. make signoff
===============

``make -k -j2 signoff`` in the clone, started at c9b8e2e (18:49) and
brought to b49fdd1 three minutes in, before make reached the top's
sign-off, so that the top's record check compares against T22's rows.
Make found every flow stage of both levels up to date by content and ran
the sign-off of both levels and every own check (make log lines)::

    18:58:47 PASS  scan, SCAN PASS 20 chains
    19:24:00 SIGNOFF PASS pol_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    19:24:13 PASS  decap_spares  decap 4.81%, spares 2.67% in 70 groups of 428659 um2 of cells,
                   reach 117.6 um at (592.6, 843.8) over 55008 points at 5 um
    19:24:37 PASS  ir_em  drop 0.076% at full load (sign-off 0.076%), 0.095% at x1.25 against 0.750%;
                   0 current misses at x1.25 in 316742 grid segments
    20:51:10 SIGNOFF PASS nith_pol: 31 passed; not applicable: frozen, rebuilt, faults
    20:51:23 PASS  tm2_spacing  nith_pol, layer 134/0, 79 merged shapes, 0 pairs under 5 um beside
                   a line over 5 um for over 50 um
    20:51:28 PASS  decap_spares  decap 4.60%, spares 2.23% in 122 groups of 894799 um2 of cells,
                   reach 119.8 um at (1972.6, 153.8) over 74536 points at 5 um
    20:51:55 PASS  ir_em  drop 0.331% at full load (sign-off 0.331%), 0.414% at x1.25 against 1.250%;
                   0 current misses at x1.25 in 615428 grid segments, worst share of limit: Metal1 0.13
    20:52:08 VDD    all taps    36    74.88
    20:52:08 VSS    all taps    42    74.87
    20:52:11 check_scan_in_loads: PASS (19 scan data pins with SCE from scan_en, 16 through partition scan inputs)
    20:53:15 PASS  func slow: setup 0.040 ns, hold 0.046 ns, 0 unconstrained endpoints
    20:53:15 PASS  scan slow: setup 3.647 ns, hold 0.046 ns, 0 unconstrained endpoints
    20:53:15 PASS  mbist slow: setup 0.040 ns, hold 0.046 ns, 0 unconstrained endpoints
    20:55:12 PASS  func fast: setup 2.359 ns, hold 0.033 ns, 0 unconstrained endpoints
    20:55:12 PASS  scan fast: setup 4.379 ns, hold 0.033 ns, 0 unconstrained endpoints
    20:55:12 PASS  mbist fast: setup 2.359 ns, hold 0.033 ns, 0 unconstrained endpoints
    21:01:22 PASS  seed 1: 18 of 18 macros pass, 6106 cycles (limit 50000)
    22:00:07 load      108.30 M/s offered, 108.23 M/s carried over 8000 cycles
    22:00:07 run             cells (W)     macros (W)      total (W)
    22:00:07 idle           7.5403e-03     5.2765e-04     8.0680e-03
    22:00:07 full           5.9006e-02     3.8554e-02     9.7561e-02
    22:00:07 PASS  idle standard-cell power is 12.78% of full load (limit 15%)
    end 2026-12-27T22:00:07Z rc=0

The four-state checks (RTL and gate level), the faulty-SRAM MBIST test
(``tests/mbist/run.sh``, every case including its negative control), the
layout check cases (``tests/layout/run.sh``) and the scan shift of both
final netlists passed in the same make. Make ended at 22:00 with status 0. Idle power,
the last check, took an hour (two Verilator builds).

- Flat timing equals the top's sign-off through the partition's views at
  setup (+0.040 ns, the same counter memory path) and at fast-corner hold
  (+0.033 ns). The worst recovery, into the partition copies' window
  registers from the reset synchronizer (``u_reset_sync/stage2``), is
  +0.37 ns (T20: +0.24 ns).
- The tap currents run from 11.24 to 13.66 mA, 74.88 mA on VDD and
  74.87 mA on VSS (T20: 11.25 to 13.66 mA, 74.88 mA).
- The flat timing logs hold 9,238 warnings (func, slow) that an object and
  a net named NULL are not found. They come from the script's check of
  unannotated drivers, which asks for the net of each driver pin that the
  extraction does not name; pins with no net at all give the warning, and
  the script then counts no net for them. T20's logs held 8,956. They are
  not a check result and were left.

5. The release runs
===================

The partition's release run is E14's at 83286ca (``runs/t21_release_top.rst``,
excerpt ``runs/excerpts/pol_part_release.txt``): SIGNOFF PASS, 30 checks.
No partition input has changed since.

The top's first release run (18:49 to 19:17) was started beside make's run,
whose partition sign-off empties ``build/signoff/pol_part`` at its start.
The top's run reads the partition's report from there (LVS and DRC take
the copies as black boxes passed by that report, and power counts each
copy with its power)::

    error run: macro.report: there is no file build/signoff/pol_part/report.json
    FAIL  record       17 of 18 items passed, 0 s
            fail measured: 1 recorded figures were not measured: power_mw
    SIGNOFF FAIL nith_pol (not signed off): 25 passed; failed: power, ir, drc, lvs, levels, record;
      not applicable: frozen, rebuilt, faults

It was a run that could not read its input, not a result on the design.
The second release run was started at 19:24, once make's partition
sign-off had written its report, and ran to 20:50 on 6 threads (excerpt
``runs/excerpts/nith_pol_t22_release.txt``)::

    PASS  slack        60 of 60 items passed, 1972 s
    PASS  lvs          11 of 11 items passed, 2348 s
    PASS  drc          3 of 3 items passed, 5195 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nith_pol: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal the ``--record`` run's (section 2): every recorded
figure reads as recorded. DRC ran 590 rules of the kit's main and density
decks; the extra rules are left out at a release of over 10,000 cells.

6. Hand-off
===========

``make handoff`` in the clone at b49fdd1 (the partition's set 19:35 to
19:40, the whole set 20:51 to 21:03), from E14's and T22's final databases
and make's sign-off extraction::

    python3 scripts/handoff/check_handoff.py build/handoff/pol_part build/handoff/nith_pol
    PASS  pol_part: 14 files, 293 pins, 0 misses
    PASS  nith_pol: 14 files, 197 pins, 0 misses

7. Release 1.0
==============

Release 1.0 is commit b49fdd1: SIGNOFF PASS on both levels in make's
sign-off runs and in ``signoff run --release`` (partition E14, 30 checks;
top T22, 31 checks), every own check of ``make signoff`` passing, and the
hand-off set complete. Every figure of the README's target table that
names T22 or E14 was compared with these runs' reports and logs.

The release build was not one make from one commit: the clone moved from
fcdfcc0 to 83286ca for the partition's third ECO round, and through
5dd458a and 73a8eec to bf3221b for the top's. Each time make found every
earlier stage up to date by content and went on from the changed stage.
Commits after bf3221b changed the records, pictures and recorded sign-off
figures only. A rebuild of both levels from b49fdd1 in one make was not
run.

8. Still open
=============

- The stricter antenna deck's four cells over 220 (section 3), which need
  a rebuild of both levels.
- The partition views' derates (run H2), unchanged.
- ``flow/nith_pol/eco3_input.tcl`` and ``eco3_refill.tcl`` mend, in the
  third round's input, what the second round left (FIRM cells after its
  failed antenna legalization, the refill's fixed cell names). The mends
  belong in ``flow/common/eco_timing.tcl`` and a refill file of its own,
  at the next build of both levels.
