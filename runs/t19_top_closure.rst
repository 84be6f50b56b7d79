.. ============================================================================
.. t19_top_closure.rst
.. Top run T19 on the signed-off partition's views
.. ============================================================================

=================================================
T19: the top on E12's views, from its tree to GDS
=================================================

T19 is the top built by make (``make -k top-eco``) from its synthesis on
the views of the signed-off partition run E12. Its synthesis and placement
reran because the functional SDC changed, and gave the same netlist and
placement as T18's. Each figure below names the log or report it was read
from.

1. What T18's sign-off missed
=============================

T18's sign-off subset (``--only slack,clocks,electrical,antenna``) missed
setup by up to 0.311 ns over 100 endpoints in func and mbist. The endpoints,
read again from its final database and sign-off's slow extraction in an own
STA session (``report_checks -format end -slack_max 0``), fall into four
groups:

=====================================================================  =====  ==========
Endpoints                                                              Count  Worst (ns)
=====================================================================  =====  ==========
``u_partN/scan_in[1]`` (from ``scan_in[13]``, ``[5]`` and two more)    4      -0.311
``u_mem1_a_collar/bist_din[*]`` (north memory, port A)                 32     -0.285
``u_drop_counters/memory_1_data[*]``                                   32     -0.16
``u_mem1_b_collar/bist_din[*]`` (north memory, port B)                 32     -0.11
=====================================================================  =====  ==========

- The scan inputs of chains 0 to 15 run straight into the partitions. The
  top gives each port 60% of the period outside and the partition's own
  constraints give it 60% too, so the wire between them had 0.14 ns. In
  func and mbist both scan controls are held at 0, and a scan flop captures
  its scan data pin only with its scan enable high; the partition views keep
  their shift arcs, which the scan mode needs, so the top timed the path.
- Every other miss was a read of the north counter memory: its clock pin
  was clocked at 4.630 ns, 0.75 ns after the mean register (3.878 ns), with
  the collars' result registers, which sit below clock gates, clocked at
  3.71 ns. The same session read the memory's write data at +0.15 ns (port
  B data) and the south memory's reads and writes at +0.12 and +0.19 ns, so
  the north memory's clock had a window of -0.14 ns between its read and
  write sides.

2. Changes
==========

- ``constraints/nith_pol/func.sdc`` and ``mbist.sdc``: the setup paths from
  ``scan_in[0]`` to ``scan_in[18]`` are false (hold stays), with the reason
  beside the command. ``scripts/check_scan_in_loads.py`` checks the premise
  on the final netlists: every load of those ports, followed through
  buffers into the partition's netlist, is a scan data pin whose enable is
  driven from ``scan_en`` alone. On T18's and E12's netlists all 19 ports
  pass (16 through partition scan inputs); ``tests/scan/scan_in_loads.sh``
  shows it failing on a data-pin load, on an enable mixed with
  ``test_mode``, on a partition enable from logic and on a statement it does
  not read.
- ``flow/nith_pol/cts.tcl``: each counter memory clock buffer takes its
  input from the net up its branch that clocks the memory nearest to
  ``SRAM_CLOCK_LEAD`` before the mean register arrival, repeated on the new
  estimate up to three times; a clock buffer over the fanout limit of 8
  gets a twin on the same input net (T18: ``clkbuf_0_u_intake/_189_`` with
  16 loads).
- ``flow/nith_pol/config.mk``: ``ECO_CLOCK_SPREAD`` = 0.40 ns at the top
  (the configuration decoder's output registers were up to 0.82 ns late in
  T18); the decap refill after the ECO is off (it stopped T18 with
  DPL-0054), and the route stage places 6.5% decap instead of 5%.

3. The counter memory clock lead
================================

A scratch session on T18's tree (``4_cts.odb``) with the new procedures
moved the memories as below (``FLW-0742``/``FLW-0743``), mean register
4.302 ns on placement estimates:

==========================  =================  ==================  ==================
Pin                         T18's tree (ns)    Lead 0.30 (ns)      Lag 0.30 (ns)
==========================  =================  ==================  ==================
``u_mem0/u_macro/A_CLK``    4.631              3.992               4.631 (not moved)
``u_mem1/u_macro/A_CLK``    4.855              3.769               4.589
``u_mem1/u_macro/B_CLK``    4.911              3.768               4.588
==========================  =================  ==================  ==================

The first try of T19 (commit 87fed40) used the lead of 0.30 ns. After the
tree its setup read -0.048 ns (T18: -0.473), but at global route the north
memory's write data read -1.043 ns, behind two hold delay cells (1.45 ns)
on the launching register's output: that register also feeds a scan data
pin and a clock-gate enable below later clocks. With the window of
-0.14 ns found in section 1, the read side, which no repair can shorten,
takes the window and the write side is left to the ECO's repair, so the
run was stopped in its detailed route and started again from the tree with
a lag of 0.30 ns (commit 8a75851), which moves the north memory 0.27 ns
earlier and leaves the south one.

4. T19 by make
==============

From the stage reports (``4_cts_summary.rpt``, ``5_1_grt_summary.rpt``,
``6_final_summary.rpt``, ``5_2_route.log``):

=========================  ===============  ===============  ===============
Stage                      T18              T19, first try   T19
=========================  ===============  ===============  ===============
After the tree, setup      -0.473 (71)      -0.048           -0.012 (1)
After the tree, hold       0.000            0.000            0.000
Global route, setup        -1.224 (232)     -1.043 (122)     -0.876 (128)
Global route, overflow     0                0                0
Clock fanout, largest      16               8                8
Detailed route             clean, 5 iter.   stopped          clean
Decap at route             5.00%            -                6.50%
Final report, setup        -1.270           -                -0.956
Final report, hold         -0.378           -                -0.395
=========================  ===============  ===============  ===============

The worst path at global route is the drop counters' ``sweeping`` register
into an MBIST clock gate's enable, through two hold delay cells (1.48 ns)
and a chain of ``sg13g2_buf_1`` fanout buffers, which the ECO's repair on
the extraction is left to resize.

5. The ECO
==========

From the ECO's log (``5_4_eco.log``)::

    [INFO FLW-0901] Before repair slow: setup -1.377 ns, hold -0.360 ns
    [INFO FLW-0901] Edge clocks balanced slow: setup -1.799 ns, hold -0.476 ns
    [INFO FLW-0731] Before the chain cuts: mean clock arrival 4.032 ns over 7434 registers,
                    latest +0.887 ns (u_cfg_decoder/response_index[1]), earliest -0.892 ns
    [INFO FLW-0734] Cut 9 latency chain stages (...) above 1136 register clock pins
    [INFO FLW-0731] After the chain cuts: mean clock arrival 4.013 ns over 7434 registers,
                    latest +0.428 ns (u_counter_mem/u_mem0_b_collar/bist_din[9]), earliest -0.873 ns
    [INFO FLW-0911] Removed 1428 decap cells within 20 um of 395 added cells
    [INFO FLW-0901] After repair slow: setup -0.039 ns, hold 0.052 ns
    [INFO FLW-0902] 3320 nets changed or new after the repair are routed again
    [INFO FLW-0905] Antenna round 1: 157 diodes added by the repair
    [INFO FLW-0911] Removed 449 decap cells within 20 um of 552 added cells
    [INFO FLW-0905] Antenna round 2: 12 nets over the limit, 15 diodes added
    [INFO FLW-0916] Antenna round 3: no net over the limit

The latency chain cuts, new at the top, took the configuration decoder's
registers from 0.887 to under 0.43 ns after the mean. The repair ended at
-0.039 ns on its own estimate, short of its 0.30 ns margin, and it cleared
1,877 decap cells to make room. The flow's final report on the nominal
extraction read setup and hold met, with decap at 3.97% of the cell area.
The final stage's fill removal now reaches the GDS: a probe of T19's GDS
found no top fill shape on Metal1 to Metal5 within 1 um of a partition copy,
where T18's held 71,077.

6. Sign-off of T19
==================

``signoff run signoff/nith_pol.toml -j 8 --record`` on T19's final
database and GDS took 5,371 s to its last check (DRC); the figures went to
``runs/signoff.csv``. The tool's lines are in
``runs/excerpts/nith_pol_t19_signoff.txt``. Its verdict was SIGNOFF FAIL
with 23 checks passed, and the items behind it are listed below.

- slack: setup -0.237 ns in func and mbist over 83 endpoints, all
  order-queue slots fed from ``u_west_port/head_word``. It stays open in
  the pending row.
- crossings: the 16 scan inputs that enter the partitions were taken for
  asynchronous inputs once their functional setup was false. An entry with
  its reason is added, and ``--only crossings`` then passes.
- gatesim: the bench's defect test found no macro named in its plusarg on
  the netlists, whose flattening names each instance ``u_`` and its own
  name (``u_u_part3``). The bench reads such a level back without the
  first ``u_``, and ``--only gatesim`` then passes 24 of 24.
- antenna, drc, lvs and levels: nothing failed under their pending rows
  (T15's antenna nets, the fill markers, the off-grid pins inside the
  SRAMs, the partition's LVS and the levels premise). The rows are
  removed, and ``--only levels`` then passes.

DRC found no marker on any deck. The main deck ran in 674 s, against 4,899 s
on T18, because the partition's GDS is now the one that its own sign-off
passed, so the tool takes each copy as a black box. T18 carried E10's
partition and was checked inside it, where the kit's SRAM cells gave the
16,384 off-grid pin markers. LVS passed with the partition taken from its
own run.

The figures below are from the report (``report.json``).

=====================================  ================================
Figure                                 T19
=====================================  ================================
Setup, slow corner (func, mbist)       -0.237 ns
Hold, every corner                     +0.041 ns (fast)
Port skew, func (limit 0.5 ns)         0.491 ns slow, 0.292 typ, 0.206 fast
Clock-pin slew, typical                106.9 ps (limit 150)
Mean clock arrival, clk                3.857 / 2.408 / 1.596 ns
Power, sign-off workload               89.87 mW (macros 72.30 mW)
Static drop                            0.331% (3.98 mV)
Placed cells, top                      41,298
=====================================  ================================

The two later runs (``--only gatesim`` on a copy of the repository with
the bench's change, and ``--only crossings,levels,lock`` with the crossing
entry and the pending rows as committed) are in the same excerpt. The full
run was not repeated, so its verdict stands as above.

7. Own checks on T19's final layout
===================================

Each was run by the command of its make rule, by hand, since the top's
final stage had changed in the meantime (``fill_clear.tcl``) and make would
first have rerun the top's base final stage and its ECO.

===================================  ==========================================================  ======
Check                                Result                                                      Passes
===================================  ==========================================================  ======
``check_scan_in_loads.py``           19 ports, 19 scan data pins, 16 through partition inputs    yes
MBIST on both final netlists         18 of 18 macros, 6,106 cycles                               yes
Scan shift, both final netlists      SCAN PASS on 20 chains, longest 2,478 flops                 yes
Four-state, gate level               PASS                                                        yes
``check_decap_spares.py``            decap 3.97% (limit 4%); spares 2.23% in 122 groups,         no
                                     reach 119.8 um, none over 50 um
``check_ir_em.py``                   0.331% at full load, 0.414% at 1.25 x; worst share of a     yes
                                     limit 0.14 (Metal1)
``check_tm2_spacing.py``             79 merged TopMetal2 shapes, no pair                         yes
Idle power, both final netlists      12.80% of full load (limit 15%)                             yes
Flat timing, slow                    func and mbist -0.237 ns, scan +3.674 ns, hold 0.061 ns     no
Flat timing, fast                    every mode passes, hold 0.041 ns                            yes
===================================  ==========================================================  ======

Flat timing agrees with sign-off on the worst path, so the partition views
are no longer optimistic there. Its second failing group, recovery into the
partition's collar and window registers from the top's reset synchronizer
(-0.12 ns, u_part3), is not seen by sign-off, which times the partition
from its view. The stricter antenna deck was started on T19's GDS and had
not ended when this record was written.

8. What is left
===============

The order-queue paths need about 0.24 ns. The ECO's repair stopped at
-0.039 ns on its estimate and the reroute lost the rest, as in the
partition's first round, which a second round on the first round's
extraction closed (E11). The same round at the top is the next run. The
decap share needs 0.03 points more, which a second round would also take
from its own clearance unless the refill places decap without
``insert_decap``.

9. The stricter antenna deck on T19
===================================

The kit's antenna deck, made stricter as the sign-off notes describe (a
diode counts only where the layers up to the one judged join it to the
gate), ran on T19's GDS in 42 minutes. A first run had lost its report to a
relative report path. It gives 46 markers (``Ant.b`` on Metal3 to
TopMetal2) at 10 gate positions, all inside partition copies. Six are the
gates of the one net near (807 to 816, 250 to 252) um in ``u_part2`` that
the same deck found on the partition alone (E8, cumulative ratio 203.1),
and four stand near the copies' spine edges, at (1404, 793) um in
``u_part2`` and (1423, 1237) um in ``u_part0``. No gate of the top's own
logic is flagged, where T15 had seven in the west channel and the spine.
The report holds no ratios, and the two partition-edge nets were not
traced.
