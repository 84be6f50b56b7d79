.. ============================================================================
.. e15_t23_one_commit_build.rst
.. Both levels built by one make from one commit, from an empty build folder
.. ============================================================================

===================================================
E15 and T23: one make from one commit (in progress)
===================================================

The release build of E14 and T22 moved between five commits
(``runs/t22_release_signoff.rst``). This build runs ``make -k -j2 signoff``
in a fresh clone at commit 74d0cef, whose build folder was empty at the
start, at eight threads per flow run as the configs pin them. It carries
the two changes of runs D1 and V1: a diode beside each gate on the
partition's input ports in its third ECO round, and the partition's views
with the derates folded into their input checks.

This record is written while the build runs; it gives what had finished
at the time and is extended as the build goes on.

Invocation
==========

- Started 2026-12-27 23:57:57 UTC at commit 74d0cef.
- A first start at commit bb1a73c (22:49 UTC) was stopped at 23:57, in
  the partition's final stage after its detailed route, and its folder
  emptied, so that the build would carry the views' derate fold; nothing of
  it was kept.
- A start at f9c2ac8 before that stopped at once: make had no rule for the
  partition's synthesized netlist, which the gate-level four-state check
  reads (``No rule to make target``). Commit bb1a73c names it as a target of
  the partition's synthesis.

Progress at 03:41 UTC
=====================

========================  ==============  ===================================
Stage                     Started (UTC)   Result
========================  ==============  ===================================
partition synthesis       23:58           
partition clock tree      00:03           
partition detailed route  00:11           5_route.odb equal, byte for byte,
                                          to E14's of the release build
partition ECO round 1     01:16           5_route.odb equal to E14's
partition ECO round 2     02:43           5_route.odb equal to E14's
kept wires (eco2w)        03:14           5_route.odb equal to E14's
partition ECO round 3     03:26           108 port diodes, as in run D1
top synthesis             00:06           
top placement, repaired   00:11 to 00:24  3_place.odb equal to T22's
========================  ==============  ===================================

The equalities were read with ``cmp`` against the release build's
databases. The top's placement reads the partition's placed views, which
now carry the derate fold, and still came out equal to T22's: the top's
repair at placement did not act on the partition's input checks.

The third round's lines (the same as run D1's trial)::

    [INFO FLW-0955] Put 108 diodes beside the gates of 108 input ports; 6 named input ports reach no gate
    [INFO FLW-0957] 108 port diodes placed, farthest 72.48 um from a gate of its net (eco_port_diode_bist_cmd_8__0)
    [INFO FLW-0901] After repair slow: setup 0.080 ns, hold 0.249 ns
    [INFO FLW-0901] After repair fast: setup 1.880 ns, hold 0.081 ns
    [INFO FLW-0902] 302 nets changed or new after the repair are routed again
    [INFO FLW-0905] Antenna round 1: 4 diodes added by the repair

The third round's final stage failed
=====================================

make stopped at 03:47:51 with status 2, in the third round's final stage,
on the flow's own check that no routed net starts away from a pin::

    [WARNING RCX-0114] Net 734 clk does not start from an iterm or a bterm.
    make: *** [Makefile:292: build/pol_part/results/ihp-sg13g2/pol_part/eco3/6_final.gds] Error 1

The third round, with its 108 port diodes and their reroute, left the clock
port's net open near its pin, as E11's second round had
(``runs/e10_e11_t18_closure.rst``); E14's third round, without the diodes,
had not.
Run D1's trial had written the same warning into its final report, which
was not read then: the trial ran the final stage by hand, without make's
check. The round's router report was empty, so the router did not see it.

Commit 7426746 adds a stage after the third round (variant eco3w) that
gives the kept-wire nets (``clk``) their wires back from the kept-wire
layout, as ``flow/common/keep_wires.tcl`` does after the second round, and
points sign-off, the views, the hand-off and the top at it. The clone was
moved to 7426746 and ``make eco`` run at 03:50 UTC; make found the third
round's routed database up to date by content and began with the new
stage::

    [INFO FLW-0948] clk: 64 paths of the earlier wire
    [INFO FLW-0942] 1 nets took their wires from 5_route.odb

The final stage passed the open-wire check and the partition's GDS was
finished at 04:01 UTC. ``make -k -j2 signoff`` was then started again at
04:03 UTC. It wrote the tree views of the new layout, each corner in a
session of its own::

    slow: [INFO FLW-0512] Derates folded into 430 constraint arcs of 108 inputs: setup +0.036 to +0.287 ns, hold +0.116 to +0.206 ns; 0 inputs kept as written
    fast: [INFO FLW-0512] Derates folded into 430 constraint arcs of 108 inputs: setup +0.017 to +0.109 ns, hold +0.049 to +0.086 ns; 0 inputs kept as written
    typ:  [INFO FLW-0512] Derates folded into 430 constraint arcs of 108 inputs: setup +0.024 to +0.173 ns, hold +0.073 to +0.128 ns; 0 inputs kept as written

It then started the partition's sign-off and the top's clock tree. Both
were stopped before they ended, when the working session closed; make
resumes from the last finished stage.

From here the build is no longer from one commit alone: every stage that
had run at 74d0cef has the same inputs at 7426746, which adds only the
stage after the third round and its readers' paths.

End of the build
================

The build folder did not survive to the next session: the build machine
was replaced, and with it the folder that held E15's databases and T23's
placement and clock tree. The build was not resumed. The next build, E16
and T24 (``runs/e16_t24_sweep_mend_build.rst``), starts from an empty
folder again and carries the partition's RTL change for the zero sweep as
well as every change of this one, so E15 and T23 end here without a
sign-off. Release 1.0 (E14, T22) is not affected.
