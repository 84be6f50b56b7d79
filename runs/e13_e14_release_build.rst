.. ============================================================================
.. e13_e14_release_build.rst
.. The release build from a clean clone: partition runs E13 and E14
.. ============================================================================

==========================================================
E13, E14: the release build's partition from a clean clone
==========================================================

The release build is ``make -k signoff`` in a fresh clone of the
repository with an empty build folder of its own, on 8 threads a flow
stage, as the README's release procedure says. This record covers its
partition; the top of the same build follows in its own record once it has
run.

1. Starts and commits
=====================

Times are UTC, from the make log's line stamps.

==========  =======  ==============================================================
Start       Commit   What happened
==========  =======  ==============================================================
05:40       079f34a  Stopped after a minute, in synthesis, to correct the text of
                     the strict antenna row in ``signoff/pending`` (16886e1).
05:41       16886e1  Stopped in the partition's global route: its placement
                     repair differed from the cached build's (section 2). The
                     stamps were mended (553aba4).
05:53       553aba4  Started twice and stopped within a minute each: once to run
                     make with ``-k``, so that a failing check does not stop the
                     others, and once for ``flow/common/eco_timing.tcl``'s diode
                     names (fcdfcc0), since every ECO round was still to run.
05:54       fcdfcc0  ``make -k signoff``: the partition from synthesis to its
                     kept-wire GDS (run E13), 3 h 20 min.
06:01       fcdfcc0  ``make top-place`` beside it, in the same clone: the top
                     from synthesis to its repaired placement on the views of
                     the placed partition, 20 min.
09:15       fcdfcc0  The first make was stopped one minute into the partition's
                     sign-off and started again as ``make -k -j2 signoff``, so
                     that the partition's sign-off and the top's clock tree run
                     side by side. E13's sign-off failed (section 4).
09:55       83286ca  After the third ECO round was added (section 5), the clone
                     was brought to 83286ca and ``make -k -j2 signoff`` started
                     again. It found every stage up to E13's kept-wire GDS up to
                     date by content and started at the third round.
==========  =======  ==============================================================

The top's placement of 06:01 came out byte for byte equal to the cached
build's of T19 and T20 (``1_2_yosys.v`` to ``3_place.odb``), although the
partition's placed views differ a little: placement at the top does not
feel the difference.

2. E12's placement read a stale SDC
====================================

The clean build's synthesis, floorplan, global placement and detailed
placement came out byte for byte equal to the cached build's, but its
placement repair did not: it started from 4,064 failing endpoints where the
cached log (run E12's chain) started from 4,135. The cached
``3_place.sdc``, which the floorplan writes and placement reads, set 5.0 ns
of input delay at ``rsp_ready`` and ``verd_ready``; the constraints say
3.33 ns since the budget split of section 2 of the closure work. Synthesis
had rerun for that change and written a new ``1_synth.sdc``, but its
database did not change, and the floorplan's stamp counted only the
database, so the floorplan and placement never ran again. From the clock
tree on, the flow sources the current constraints, so E12's tree, routing,
ECO rounds and sign-off read 3.33 ns; only its placement and placement
repair read 5.0 ns. E12 and T20 therefore cannot be rebuilt exactly from
the committed files. The partition's stamps now count each stage's SDC
from the floorplan on, as the top's did already (553aba4).

3. E13, stage by stage
======================

=========================  ========  ==========================================
Stage                      Minutes   Figures (E12 in brackets)
=========================  ========  ==========================================
Synthesis, floorplan       1
Placement and repair       5
Clock tree                 3
Global route               5         setup -0.643 ns (-0.643), 132 endpoints
Detailed route             58
Final report, GDS          3         setup -0.516 ns (-0.449), 25,745 cells
First ECO round            66        repair estimate -1.079 to +0.103 ns; 4,891
                                     nets routed again; 41 + 2 antenna diodes
First round's GDS, fill    13
Second ECO round           33        -0.080 to +0.021 ns; 877 nets; 17 diodes
Kept clock wire            1
Final GDS, Activ fill      13        27,003 cells (26,948)
=========================  ========  ==========================================

The Activ fill of each GDS takes 10 of its 13 minutes.

4. E13's sign-off
=================

``signoff run signoff/pol_part.toml -j 8`` by make, 09:15 to 09:50 (the
complete run, 35 minutes)::

    FAIL  slack        61 of 63 items passed, 526 s
    FAIL  routing      4 of 6 items passed, 837 s
    FAIL  lvs          11 of 12 items passed, 1058 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL pol_part (not signed off): 27 passed; failed: routing, lvs, slack; not applicable: frozen, rebuilt, levels, faults

- Slack: setup -0.000516 ns at the slow corner in func and mbist, one of
  5,710 endpoints, ``u_flow_window/select[2]`` to ``u_flow_ewma/expired``.
  The second round had repaired only where it missed, to an estimate of
  +0.021 ns.
- Routing and LVS: one short of ``u_mem/u_sub_collar/net4445`` to VDD on
  Metal5 at (671.78, 364.10) um. The second round's detailed route ended
  its 64 iterations with that short (its report lists it twice), and the
  script went on to fill and write the database.
- Everything else passed: hold +0.074 ns, clock port skew 0.381 ns, DRC,
  antenna, electrical, IR (0.076%), 17.23 mW, and the record check against
  E12's figures in ``runs/signoff.csv``.

5. E14: a third ECO round
=========================

The third round (``FLOW_VARIANT eco3``, commit 83286ca) runs the same ECO
script on E13's kept-wire layout with that layout's final extraction,
repairs setup to 0.02 ns over, and destroys the wires of the nets that the
second round's router report names, so that they are routed again from new
guides (``flow/pol_part/eco_drc_nets.tcl``). The Makefile now fails a
level's last ECO round whose router report is not empty. From its log::

    [INFO FLW-0901] Before repair slow: setup -0.001 ns, hold 0.249 ns
    [INFO FLW-0901] After repair slow: setup 0.080 ns, hold 0.249 ns
    [INFO FLW-0963] u_mem/u_sub_collar/net4445: wire destroyed, routed again
    [INFO FLW-0902] 192 nets changed or new after the repair are routed again
    [INFO FLW-0905] Antenna round 1: 2 diodes added by the repair
    [INFO FLW-0916] Antenna round 2: no net over the limit

The round took 17 minutes and its router report is empty.

E14's final stage and Activ fill took 12 minutes: 27,020 cells. Its
complete sign-off, by make, 10:25 to 11:00 (35 minutes; excerpt in
``runs/excerpts/pol_part_e14_signoff.txt``)::

    PASS  slack        63 of 63 items passed, 405 s
    PASS  routing      6 of 6 items passed, 803 s
    PASS  lvs          12 of 12 items passed, 1071 s
    PASS  drc          3 of 3 items passed, 2080 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pol_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================  ===============  ===============  ===============
Figure                  E12              E13              E14
======================  ===============  ===============  ===============
Setup, slow (ns)        +0.102           -0.0005          +0.087
Hold, fast (ns)         +0.072           +0.074           +0.082
Clock port skew (ns)    0.398            0.381            0.385
Power (mW)              17.24            17.23            17.24
Placed cells            26,948           27,003           27,020
Router violations       0                1                0
Verdict                 PASS             FAIL (3 checks)  PASS
======================  ===============  ===============  ===============

The worst setup path of E14 is ``u_flow_window/select[0]`` to
``u_flow_ewma/expired``, the same pair of registers as E13's miss.

The partition's own checks of ``make signoff`` (``check-layout``) then
passed on E14, from the same make log::

    PASS  layout cases
    PASS  decap_spares  decap 4.81%, spares 2.67% in 70 groups of 428659 um2 of cells, reach 117.6 um at (592.6, 843.8) over 55008 points at 5 um
    PASS  ir_em  drop 0.076% at full load (sign-off 0.076%), 0.095% at x1.25 against 0.750%; 0 current misses at x1.25 in 316742 grid segments (26585 inside cell pins not judged), worst share of limit: Metal1 0.10, Via1 0.02, Via2 0.02, Via3 0.02, Via4 0.02, Metal5 0.01, TopVia1 0.02, TopMetal1 0.00

6. Still open in the release build
==================================

- The top (run T21) is built by the same make on E14's views: its clock
  tree started at 10:26. It has not finished, and neither have its
  sign-off, the own checks of ``make signoff`` that need it, ``make
  handoff`` and the ``signoff run --release`` of each level.
- The release build is not one make from one commit: the clone moved from
  fcdfcc0 to 83286ca at 09:55 (section 1), and the remaining stages are
  run by later invocations of the same command in the same clone.
