.. ============================================================================
.. t21_release_top.rst
.. The release build's top (runs T21 and T22), and the release runs
.. ============================================================================

==========================================================
T21 and T22: the release build's top, and the release runs
==========================================================

This record follows ``runs/e13_e14_release_build.rst``, which covers the
release build's partition (runs E13 and E14). The same clone, at commit
83286ca with its own build folder that began empty, went on with
``make -k -j2 signoff``: the top on E14's views (run T21) from its clock
tree to its final GDS and sign-off, then the own checks of ``make
signoff``. ``make handoff`` and ``signoff run --release`` on each level
followed in the same clone. Times are UTC, from the make log's line stamps
and the tools' own logs; every stage ran on 8 threads.

1. Invocations
==============

=============  =======  ================================================================
Time           Commit   What ran
=============  =======  ================================================================
day 1, 09:55   83286ca  ``make -k -j2 signoff`` (previous record): E14, then T21 from
                        its clock tree (10:26) to global route; its detailed route was
                        stopped at 70% of its first pass when the session ended.
day 2, 11:32   83286ca  ``make -k -j2 signoff`` again in the same clone. Make found
                        every stage up to T21's global route up to date by content,
                        ran the partition's sign-off again beside the top's detailed
                        route, and went on to the end.
12:10 - 12:31  83286ca  ``signoff run signoff/pol_part.toml --release -j 6``, once the
                        partition's sign-off in make had passed.
12:37 - 13:13  83286ca  ``signoff run signoff/pol_part.toml -j 6 --record`` (its own
                        folder): the partition's rows of ``runs/signoff.csv`` from E14.
                        ``--record`` is refused with ``--release``. The clone's copy of
                        the file was put back afterwards, so that the top's runs read
                        the committed one.
=============  =======  ================================================================

2. T21, stage by stage
======================

From the stage reports (``4_cts_summary.rpt``, ``5_1_grt_summary.rpt``,
``6_final_summary.rpt``) and logs, setup and hold at the slow corner:

=========================  ========  ===============  ===============
Stage                      Minutes   T21              T19 (T20's base)
=========================  ========  ===============  ===============
Placement (day 1, 06:01)   20        byte for byte    -
                                     T19's
After the tree, setup      9         -0.012 (1)       -0.012 (1)
Global route, setup        8         -0.777 (106)     -0.876 (128)
Global route, hold                   -0.270           -
Detailed route             50        0 violations     clean
Final report, setup        5         -0.765 (64)      -0.956 (77)
Final report, hold                   -0.395           -0.395
Base GDS, Activ fill       8
=========================  ========  ===============  ===============

The detailed route took 50 minutes against T20's 38, with the partition's
sign-off running beside it on 8 more threads.

3. The first ECO round
======================

From the round's log (``eco/5_4_eco.log``, 12:38 to 13:32)::

    [INFO FLW-0901] Before repair slow: setup -1.147 ns, hold -0.362 ns
    [INFO FLW-0731] Before the chain cuts: mean clock arrival 4.070 ns over 7434 registers,
                    latest +0.912 ns (u_cfg_decoder/response_index[1]), earliest -0.946 ns
    [INFO FLW-0734] Cut 9 latency chain stages (...)
    [INFO FLW-0731] After the chain cuts: mean clock arrival 4.050 ns over 7434 registers,
                    latest +0.387 ns (u_counter_mem/u_mem0_b_collar/bist_din[9]), earliest -0.926 ns
    [INFO FLW-0903] Buffered 9 SRAM outputs over 45 fF
    [INFO FLW-0911] Removed 1390 decap cells within 20 um of 391 added cells
    [INFO FLW-0901] After repair slow: setup -0.061 ns, hold 0.050 ns
    [INFO FLW-0902] 3314 nets changed or new after the repair are routed again
    [INFO FLW-0905] Antenna round 1: 94 diodes added by the repair
    [INFO FLW-0905] Antenna round 2: 6 nets over the limit, 7 diodes added
    [INFO FLW-0916] Antenna round 3: no net over the limit

T19's first round, for comparison: -1.377 ns before the repair, -0.039 ns
after it, 3,320 nets routed again, 157 and 15 diodes. The round's final
stage reads 41,221 cells and decap at 4.15% of the cell area.

4. The second ECO round
=======================

From the round's log (``eco2/5_4_eco.log``, 13:41 to 14:27)::

    [INFO FLW-0901] Before repair slow: setup -0.300 ns, hold 0.065 ns
    [INFO FLW-0903] Buffered 2 SRAM outputs over 45 fF
    [INFO FLW-0901] After repair slow: setup 0.025 ns, hold 0.065 ns
    [INFO FLW-0901] After repair fast: setup 2.469 ns, hold 0.050 ns
    [INFO FLW-0942] Decap before the refill 36948 um2, 4.13% of 894046 um2 of cells
    [INFO FLW-0946] Refill placed 329 decap cells: 41127 um2, 4.60% of 894046 um2 of cells
    [INFO FLW-0948] Renamed 7 antenna diodes of the first round
    [INFO FLW-0902] 747 nets changed or new after the repair are routed again
    [WARNING FLW-0909] Antenna diodes left unplaced by the repair are legalized again
    [INFO FLW-0905] Antenna round 1: 38 diodes added by the repair
    [INFO FLW-0905] Antenna round 2: 16 nets over the limit, 20 diodes added
    [INFO FLW-0905] Antenna round 3: 2 nets over the limit, 2 diodes added
    [INFO FLW-0916] Antenna round 4: no net over the limit

The repair found 45 slew violations (22 cells resized), 57 setup endpoints
(29 cells resized, 3 buffers) and 12 hold endpoints, and ended at
+0.025 ns, short of the round's 0.15 ns margin, as in T20 (+0.027 ns). The
round needed all four of its antenna rounds (T20: three), 46 minutes
against T20's 34. Its router report is empty, so the Makefile's
``router_clean`` check passed. The final stage reads 41,315 cells
(T20: 41,363), 894,372 um2 of cells, and decap at 4.35% (T20: 4.56%): the
later antenna rounds took 184 of the refill's decap cells out again.

5. T21's release run
====================

``signoff run signoff/nith_pol.toml --release -j 6`` on T21's final
database and GDS, in the clone at 83286ca, 14:42 to 15:58 (excerpt in
``runs/excerpts/nith_pol_t21_release.txt``). Make's own sign-off run of the
same layout (``-j 8``) ran beside it until it was stopped at 15:15, once
the release run had read the setup miss; its lines up to then are in the
make log. The release run::

    FAIL  slack        58 of 60 items passed, 1539 s
            fail setup/func/slow_1p08V_125C: -0.006086 ns (at least 0),
              u_west_port/head_word[14]$_DFFE_PN0P_/Q to u_distributor/g_queue[1].u_queue/_4893_/GATE;
              1 of 16446 endpoints miss, by 0.006086 ns in all
            fail setup/mbist/slow_1p08V_125C: the same path
    PASS  lvs          11 of 11 items passed, 2382 s
    PASS  drc          3 of 3 items passed, 4539 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 18996, recorded as 18986 (within 0.02)
    SIGNOFF FAIL nith_pol (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults

- Slack: the path runs from the west port's head word through the intake
  and the distributor queue's write select into the enable of one of the
  queue's clock gates, with a 0.95 ns hold delay cell
  (``hold9351``, ``sg13g2_dlygate4sd3_1``) just ahead of the gate and
  ``sg13g2_buf_1`` fanout buffers driving 100 fF at 0.58 ns. The second
  round's repair table (``eco2/5_4_eco.log``) shows why it was left: from
  its 17th iteration on the worst slack stayed at +0.025 ns on the counter
  memory collar's inputs (``u_counter_mem/u_mem0_a_collar``), which
  resizing did not move, and the repair ended with 40 of 57 endpoints still
  under its 0.15 ns margin (RSZ-0062). Read again on the second round's own
  final extraction, scaled as sign-off scales it, the enable is at
  -0.01 ns, the same figure as sign-off's.
- Record: the tool compares the count of excepted endpoints with T20's
  recorded figure and fails on 10 more of 18,986; every other figure,
  setup and hold among them, is within its bound. The top's row of
  ``runs/signoff.csv`` is T20's; the top that passes is to be recorded
  with ``--record`` before its release run.
- Every other check passed: hold +0.033 ns (fast corner), func port skew
  0.460 ns (limit 0.5), clock-pin slew 105.6 ps, DRC (main and density
  rules; the extra rules are left out at a release of over 10,000 cells),
  LVS with the partition taken from E14's passing run, antenna, electrical,
  IR 0.330%, 89.86 mW, block mutants 28 of 30 and 18 of 20.

6. A third ECO round for the top (run T22)
==========================================

The third round (``FLOW_VARIANT eco3``, commits 5dd458a, 73a8eec and
bf3221b) runs ``flow/common/eco_timing.tcl`` on T21's second-round layout
with that round's final extraction, with a setup margin of 0.03 ns: on
that extraction the enable reads -0.01 ns, a second enable
(``g_queue[3]``'s ``_4879_``) +0.01 ns, and the counter-memory collar's
inputs +0.04 ns and more, so the margin takes in the two enables and leaves
out the path on which the second round stalled. The clocks are left as
the first round built them and the second round's reset bound is kept.
Sign-off, the own checks and the hand-off now read ``eco3``.

Three tries, in the clone after each fix was committed and pulled:

- 15:16, at 5dd458a: the repair resized 17 cells and added 15, and the
  legalization then failed its placement check with 8 overlaps
  (DPL-0033). Read in a copy of the round stopped at that check: every
  overlapping cell was FIRM. The second round's routed database holds
  44,471 FIRM instances, where its input and the first round's held 1,348
  (the 1,342 spare cells, the four partitions and the two counter
  memories). The second round's first antenna repair had stopped in its
  own legalization (FLW-0909 after DPL-0036), the one step that T20's second
  round did not take; it is the likely cause and was not traced further.
  The detailed placer does not move FIRM cells, so cells upsized in place
  stayed on their neighbours. ``flow/nith_pol/eco3_input.tcl`` now sets
  every FIRM standard cell but the spares back to PLACED on the round's
  copy (43,123 cells), which leaves the FIRM set equal to the earlier
  rounds' inputs.
- 15:48, at 73a8eec: the repair reached +0.005 ns (the second round's reset
  bound at ``u_part0/rst_n``, which sign-off does not carry), and the decap
  refill stopped on its first cell: ``flow/nith_pol/eco_refill.tcl`` names
  its cells ``eco_refill_decap_N`` from 0, which the second round's refill
  holds, and odb returned no instance (``invalid command name "NULL"``).
  The third round's hook now gives its refill cells a name of their own.
- 16:05, at bf3221b: see below.

The third try (16:05 to 17:10, make's ``top-eco`` in the clone at bf3221b;
``eco3/5_4_eco.log``)::

    [INFO FLW-0951] 43123 standard cells other than spares set from FIRM to PLACED
    [INFO FLW-0901] Before repair slow: setup -0.006 ns, hold 0.051 ns
    [INFO FLW-0911] Removed 2 decap cells within 20 um of 15 added cells
    [INFO FLW-0901] After repair slow: setup 0.005 ns, hold 0.051 ns
    [INFO FLW-0946] Refill placed 181 decap cells: 41156 um2, 4.60% of 894652 um2 of cells
    [INFO FLW-0902] 277 nets changed or new after the repair are routed again
    [INFO FLW-0905] Antenna round 1: 21 diodes added by the repair
    [INFO FLW-0905] Antenna round 2: 4 nets over the limit, 5 diodes added
    [INFO FLW-0905] Antenna round 3: 1 nets over the limit, 1 diodes added
    [INFO FLW-0916] Antenna round 4: no net over the limit

The repair's worst after it, +0.005 ns, is the second round's reset bound
at ``u_part0/rst_n``, which the flow SDC carries and sign-off does not. The
router report of the round is empty, so ``router_clean`` passed. The final
stage reads 41,357 cells, 894,799 um2 of cells and decap at 4.60%.

On T22's final database with the final stage's extraction scaled by 1.12,
as sign-off scales it at the slow corner, an own STA session (the flow's
libraries and views, the second round's SDC; the slow corner only) reads:

==========================================================  ===========  ===========
Endpoint (setup, slow corner)                               T21 (eco2)   T22 (eco3)
==========================================================  ===========  ===========
``u_distributor/g_queue[1].u_queue/_4893_/GATE``            -0.01 ns     +0.28 ns
worst of the clock ``clk``                                  -0.01 ns     +0.04 ns
                                                                         (collar input
                                                                         ``bist_din[30]``)
==========================================================  ===========  ===========

The same session on T21 read the enable at -0.01 ns where sign-off read
-0.006 ns. This is the flow's estimate and not a sign-off: T22 has had no
sign-off run, hold was not read, and none of the own checks has run on it.

7. Still open
=============

- T22's complete sign-off, with ``--record`` first (the top's row of
  ``runs/signoff.csv`` is still T20's, and T21's record check failed on
  it), then ``signoff run --release``; the own checks of ``make signoff``
  that read the top; ``make handoff``; the strict antenna deck on T22's GDS.
- The release build is not one make from one commit: the clone moved from
  fcdfcc0 to 83286ca (previous record) and then to 5dd458a, 73a8eec and
  bf3221b for the top's third round. Each time make found every earlier
  stage up to date by content and went on from the changed stage.
- ``flow/nith_pol/eco3_refill.tcl`` reads ``eco_refill.tcl`` as text, to
  run its refill without its closing calls and with a name of its own for
  the refill cells; the procs belong in a file of their own, which waits
  for the next build of the top's second round.
