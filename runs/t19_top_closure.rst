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

==========================================================  =========  =============
Endpoints                                                   Count      Worst (ns)
==========================================================  =========  =============
``u_partN/scan_in[1]`` (from ``scan_in[13]``, ``[5]``, ...)  4          -0.311
``u_mem1_a_collar/bist_din[*]`` (north memory, port A)      32         -0.285
``u_drop_counters/memory_1_data[*]``                        32         -0.16
``u_mem1_b_collar/bist_din[*]`` (north memory, port B)      32         -0.11
==========================================================  =========  =============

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
