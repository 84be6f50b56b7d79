============================================================
T25: record and release runs, and the own checks on E17/T25
============================================================

Purpose
=======

Make's sign-off of T25 had failed its record check alone
(``e17_t25_core_box_build``), and make had not reached the own checks that
follow the top's sign-off. This session writes T25's figures by a
``--record`` run, signs the top off with ``--release``, runs every own check
of ``make signoff`` on the final layouts and netlists of E17 and T25, runs
``make handoff``, and traces the stricter antenna deck's markers on T25.

The build clone was laid anew at commit 57f4b40 over the build folder of
the E17/T25 build, which survived. Every stage stamp in it was checked
against the clone's files by content (``sha256sum -c``) and matched, so no
layout stage ran again. Commits 57f4b40 and later change no flow input of
15ce97c: records, pictures, ``runs/signoff.csv``, ``signoff/pending`` and
the own flat-timing check only.

Record run
==========

``signoff run signoff/nith_pol.toml --record -j 8 --out
build/signoff/nith_pol`` on T25 (06:18 to 07:11 UTC): 30 checks passed,
DRC 3 of 3 in 2,641 s, and the record check failed only on the pending row
``nith_pol:record``, which the run's own figures replace ("nothing fails
under the pending row nith_pol:record: remove the row"; 17 figures written
to ``runs/signoff.csv``). Commit 6790323 took those rows and removed the
row (excerpt ``runs/excerpts/nith_pol_t25_record.txt``). The top's rows
that changed::

    figure              T22          T25
    setup_slack_ns      0.040433     0.004764
    hold_slack_ns       0.032778     0.030185
    power_mw            89.8548      90.621
    timed_endpoints     80714        80698
    excepted_endpoints  18996        18964
    cell_area_um2       894799       894174
    wire_length_um      3.28471e+06  3.27821e+06

Why the record check had failed T25's 18,964 excepted endpoints against
T22's 18,996 (0.17% apart) under "within 0.02" was not looked into.

Release run
===========

``signoff run signoff/nith_pol.toml --release -j 8 --out
build/signoff/nith_pol_release`` at commit 6790323 (07:12 to 07:53 UTC):
**SIGNOFF PASS nith_pol: 31 passed**, the record check 19 of 19, DRC 3 of 3
in 2,431 s (excerpt ``runs/excerpts/nith_pol_t25_release.txt``). From its
report:

=====================================  ==============  ==============
Figure                                 T25             T22
=====================================  ==============  ==============
Setup, slow corner                     +0.0048 ns      +0.040 ns
Hold, every corner                     +0.030 ns       +0.033 ns
Clock port skew, clk, slow (<= 0.5)    0.424 ns        0.461 ns
Mean clk arrival, slow / typ / fast    3.79 / 2.376 /  3.857 / 2.415 /
                                       1.581 ns        1.605 ns
Mean tck arrival, slow / typ / fast    1.902 / 1.178 / 1.914 / 1.187 /
                                       0.780 ns        0.786 ns
Clock-pin slew, typical (<= 150 ps)    101.1 ps        105.5 ps
Power, sign-off workload               90.62 mW        89.85 mW
Final cells                            41,439          41,357
=====================================  ==============  ==============

The worst setup path is counter memory 0's read into
``u_drop_counters/memory_0_data[2]``, the worst hold path
``u_drop_counters/memory_1_data[14]`` into a distributor queue slot, and
``tdi`` in scan mode, timed from the falling edge of ``tck``, has +2.308 ns.

Own checks
==========

Run by make with the two sign-off targets taken as made (``make -k -j3 -o
signoff-pol_part -o signoff-nith_pol ...``), on the folders that the record
run and make's E17 sign-off had written. All passed:

- Four-state simulation of the RTL and of both synthesized netlists.
- The faulty-SRAM MBIST test: the clean run, 8 defect runs, the TAP and
  reset aborts and the negative control.
- Scan shift on the final netlists: SCAN PASS, 20 chains.
- The partition's layout checks: the layout cases, decap 4.76%, spares
  2.64% in 70 groups with a reach of 117.1 um, static drop 0.081% at 1.25 x
  full load against 0.750% (worst share Metal1 0.11).
- The top's TopMetal2 spacing: no pair among 79 merged shapes.
- The top's decap 4.60% and spares 2.23% in 122 groups, reach 117.5 um at
  (1727.6, 148.8) um.
- The top's static drop 0.343% at full load and 0.428% at 1.25 x full load
  against 1.25%, no current miss in 614,810 grid segments, worst share
  Metal1 0.20 of its limit.
- Tap currents: 11.35 to 13.76 mA a tap, 75.51 mA on VDD's 36 segments and
  75.52 mA on VSS's 42.
- The scan inputs' load premise on both final netlists (19 scan data pins
  with SCE from ``scan_en``, 16 through partition scan inputs).
- MBIST on the final netlists: 18 of 18 macros pass in 6,106 cycles.
- Idle power: 13.22% of full-load standard-cell power (limit 15%), both
  final netlists with typical parasitics (T22: 12.78%).
- ``make handoff``: both view sets built, and the completeness check passed
  (partition 14 files and 293 pins, top 14 files and 197 pins).

Flat timing failed at first, and was mended in the check
---------------------------------------------------------

The first run of ``check-flat-timing`` failed at the slow corner::

    FAIL  func slow: negative slack (setup -0.158 ns, hold 0.010 ns, 0 unconstrained endpoints)
    PASS  scan slow: setup 2.242 ns, hold 0.010 ns, 0 unconstrained endpoints
    FAIL  mbist slow: negative slack (setup -0.158 ns, hold 0.010 ns, 0 unconstrained endpoints)

The path runs from ``verd_ready`` into the enable of ``u_east_port``'s
clock gate, all in the top. Its input delay counted from a register whose
clock arrived at 4.326 ns. A session on the same flat netlists and
parasitics printed the registers that the SDC's ``at_mean_arrival`` had
chosen: ``u_west_port/head_valid`` for ``clk``, where sign-off's resolved
constraints name ``u_merge/u_order_queue/out_valid``, whose clock arrives at
3.982 ns there. In sign-off's openroad session the helper leaves out the
hardened blocks and the SRAMs (masters of class block), and the mean over
the top's 7,434 registers is 3.790 ns. In sta on flat netlists there is no
database, so the mean also counts the partitions' registers and the SRAMs
(17,602 clock pins), and the SDC is read before the parasitics. The flat
check therefore timed every port budget from another register than
sign-off, 0.344 ns later for ``clk`` at the slow corner: input setup and
output hold were tighter than the constraints say, input hold and output
setup looser. The check had the same form at T22.

The mend is in the check (commit 3ff64dd): ``flat_timing.sh -r`` takes each
clock's reference register from the constraints that sign-off wrote for
that mode and corner (``timing/MODE/CORNER/effective.sdc`` of the top's
sign-off), and ``flat_timing.tcl`` puts it in place of each
``at_mean_arrival`` call of the mode's SDC; everything else is still read
from the project's SDC. A first form that read sign-off's written
constraints whole was dropped: they give ``set_load`` in the writer's
capacitance unit (10.000 for 10 fF), which sta took as 10 pF (-44.6 ns at
``verd_valid``). Seen failing on bad inputs: a folder without the file
("missing input .../func/slow_missing/effective.sdc") and a file with a
second reference register for ``clk`` ("2 reference registers of clk in
effective.sdc").

The mended check on T25 with E17::

    PASS  func slow: setup 0.005 ns, hold 0.096 ns, 0 unconstrained endpoints
    PASS  scan slow: setup 2.308 ns, hold 0.096 ns, 0 unconstrained endpoints
    PASS  mbist slow: setup 0.005 ns, hold 0.096 ns, 0 unconstrained endpoints
    PASS  func fast: setup 2.467 ns, hold 0.030 ns, 0 unconstrained endpoints
    PASS  scan fast: setup 3.889 ns, hold 0.030 ns, 0 unconstrained endpoints
    PASS  mbist fast: setup 2.467 ns, hold 0.030 ns, 0 unconstrained endpoints

Flat setup and hold now equal sign-off's (+0.0048 ns, +0.030 ns), and
scan's +2.308 ns equals sign-off's ``tdi`` path.

Partition timing views, one corner a session
============================================

The partition's views are written in one openroad session for each corner
(``flow/nith_pol/rules.mk``), so that the fast view does not take the slow
corner's clock-to-output. Read in E17's tree views: the first value of
``op_ready``'s clock-to-output table is 3.379 ns slow, 2.085 ns typical and
1.387 ns fast.

Stricter antenna deck on T25
============================

The deck's 8 markers on T25's GDS (two gate shapes near (1455.5, 1214.0)
and (1455.5, 1216.0) um, in Ant.b_Metal4, Metal5, TopMetal1 and TopMetal2)
each read a cumulative ratio of 470.6, 448.1 of it Metal4, against the 220
that the sign-off notes let stand. Both shapes are the input of one cell.
Read at the position in ``u_part0``'s frame (origin 10.08, 1023.96 um, R0),
the partition's final database has ``hold4322`` (sg13g2_dlygate4sd3_1) on
the input port ``bist_cmd[20]`` there, 10 um inside the spine edge.
``scripts/pin_net_layers.tcl`` on both final databases:

- inside the partition, the port diode ``eco_port_diode_bist_cmd_20__0``
  stands 72 um south of the cell and joins the cell's branch only through a
  7.2 um and a 1.44 um Metal5 segment;
- at the top, the pin's diode ``antenna_in_13`` joins the pin's Metal3
  stub through a 16.3 um Metal5 segment;
- about 240 um of Metal4 of both levels reach the gate below Metal5.

So the deck's steps up to Metal4 see no diode. T22 had 56 markers on 12
gate shapes, four positions over 220; T25 has one position. The row
``antenna_strict`` of ``signoff/pending`` states this. Sign-off's antenna
check and the kit's deck pass.

Not done
========

- The record check's tolerance on excepted endpoints was not looked into.
- T25's setup margin is 4.8 ps, and E17's port skew 0.496 ns, 4 ps inside
  its limit.
