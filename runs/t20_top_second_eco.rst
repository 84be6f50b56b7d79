.. ============================================================================
.. t20_top_second_eco.rst
.. Top run T20: a second ECO round on T19's routed top
.. ============================================================================

====================================================
T20: a second ECO round on the top, and its sign-off
====================================================

T20 is T19's routed top (``eco``, built by make at 911de91 on E12's views)
taken through a second ECO round (``eco2``) by ``make top-eco`` at commit
6598f67, with the partition of E12 unchanged. Each figure below names the
log or report it was read from.

1. What T19 missed, and why
===========================

Sign-off of T19 missed setup by 0.237 ns over 83 endpoints in func and
mbist, and flat timing of both final netlists found a recovery miss of
0.122 ns that the top's own sign-off does not see. Both were read again in
own STA sessions on T19's final database with sign-off's slow extraction.

- The setup paths launch at ``u_west_port/head_word[*]`` (clock 4.18 ns,
  through the west edge's own tree) and end at the order queue's slot
  registers below ``u_merge``'s clock gate (clock 3.22 ns), so the path
  had 0.96 ns less than a period. On the data side,
  ``u_intake/_266_`` (``sg13g2_inv_2``) drove 0.27 pF at a slew of
  0.86 ns and the next ``nand2_2`` took 0.84 ns. The first round's repair
  had estimated these paths at -0.039 ns or better; 3,320 nets were routed
  again after it.
- The recovery path runs from ``u_reset_sync/stage2`` through five top
  fanout buffers (1.9 ns, ``sg13g2_buf_1`` and ``buf_2`` among them) into
  ``u_part3/rst_n`` and on to the counter-memory collar registers inside the
  copy. Through the partition's view the top read +0.24 ns at
  ``u_part3/rst_n``: the slow view asks 1.742 ns of setup at ``rst_n``. The
  partition alone (E12's final database, the view's SDC and extraction)
  times the same recovery paths at 3.79 ns from the pin, against registers
  clocked 2.10 ns after it, with 0.34 ns of recovery time, which asks
  2.03 ns. A view written again in a scratch session with the same inputs
  gave 1.742 ns again; why ``write_timing_model`` gives 0.29 ns less than
  the partition's own timing was not found here. Run H2 later found it:
  the views leave out the partition's derates.

2. Changes
==========

- ``flow/nith_pol/backend.mk``, ``rules.mk``: a second ECO round (variant
  ``eco2``) runs ``flow/common/eco_timing.tcl`` on the first round's routed
  database with the first round's final extraction, scaled per corner, and
  its final stage writes the GDS that sign-off, the checks and the hand-off
  read. ``make top-eco1`` stops after the first round.
- ``flow/nith_pol/config.mk``, section "Second ECO round": setup margin
  0.15 ns (first round 0.30), no edge-clock balancing and no latency chain
  cuts, so that the clocks stay as the first round built them.
- ``flow/nith_pol/eco2.sdc``: the round's flow SDC bounds the reset tree
  from the synchronizer's clock pin to each ``u_partN/rst_n`` at 2.20 ns
  (the value given is 3.94 ns, since the view's setup of 1.74 ns is taken
  from it). The bound is tighter than the clock's own check on those paths
  and is not in sign-off's SDC.
- ``flow/nith_pol/eco_refill.tcl``, the round's hook before its global
  route: decap goes back into free row lengths of 10 um or more that lie
  over 20 um from every cell that the round added, in proportion to each
  length, up to 4.6% of the cell area. insert_decap, which the first round
  could not use (DPL-0054 while decap cells are placed), is not called.
- The same hook renames the first round's antenna diodes. The ECO script
  names each round's diodes from ``eco_diode_0``, so the first try of T20
  stopped in its second antenna round when odb returned no instance for
  ``eco_diode_0`` (``invalid command name "NULL"``), after 40 minutes. The
  script itself is shared with the partition's signed-off rounds and was
  left as it is.

The base top's final stage was not run again for the change of
``flow/common/fill_clear.tcl`` (911de91, which writes the database after its
removals); its stamp was written anew by hand. That stage's GDS is read by
nothing but the first ECO round's stamp, and the first round reads its
routed database and extraction, which the change does not touch.

3. The second round
===================

From the round's log (``eco2/5_4_eco.log``), 34 minutes on 8 threads::

    [INFO FLW-0901] Before repair slow: setup -0.327 ns, hold 0.061 ns
    [INFO FLW-0903] Buffered 2 SRAM outputs over 45 fF
    [INFO FLW-0911] Removed 53 decap cells within 20 um of 44 added cells
    [INFO FLW-0901] After repair slow: setup 0.027 ns, hold 0.061 ns
    [INFO FLW-0901] After repair fast: setup 2.474 ns, hold 0.050 ns
    [INFO FLW-0942] Decap before the refill 34777 um2, 3.89% of 894252 um2 of cells
    [INFO FLW-0944] 2735 free lengths of 10 um or more hold 26905 decap cells; 501 wanted
    [INFO FLW-0946] Refill placed 501 decap cells: 41140 um2, 4.60% of 894252 um2 of cells
    [INFO FLW-0948] Renamed 15 antenna diodes of the first round
    [INFO FLW-0902] 620 nets changed or new after the repair are routed again
    [INFO FLW-0905] Antenna round 1: 40 diodes added by the repair
    [INFO FLW-0911] Removed 31 decap cells within 20 um of 82 added cells
    [INFO FLW-0905] Antenna round 2: 1 nets over the limit, 1 diodes added
    [INFO FLW-0916] Antenna round 3: no net over the limit

The -0.327 ns before the repair is the reset bound at ``u_part3/rst_n``;
the order-queue paths read -0.237 ns, as in sign-off. The slew repair
(65 violations at the 70% margin, 32 cells resized, 34 buffers) and the
setup repair (22 endpoints, 17 cells resized, 2 buffers) ended at +0.027 ns
with ``u_part3/rst_n`` the worst, short of the 0.15 ns margin. 620 nets
were routed again, against 3,320 in the first round. The last detailed
route ended with no violation, and the final stage's report reads decap at
4.56% of the cell area (3,329 cells) and 41,363 cells.

4. Own checks on T20
====================

Each check below ran with the command of its make rule, on T20's final
database and netlist and E12's, with sign-off's extraction of T20 where a
check reads parasitics (copied from the complete run's folder before the
next run emptied it). Logs are in ``build/t20_checks``.

=======================================  ==========================================  ==============================
Check                                    T20                                         T19
=======================================  ==========================================  ==============================
Flat timing, slow (func, mbist)          setup +0.102 ns, hold +0.063 ns             setup -0.237 ns
Flat recovery into the copies, slow      +0.24 ns (``u_part3`` collars)              -0.122 ns
Flat timing, slow, scan                  setup +3.676 ns                             +3.674 ns
Flat timing, fast, every mode            setup +2.366 ns, hold +0.047 ns             hold +0.041 ns
Decap share                              4.56% (PASS)                                3.97% (FAIL)
Spare groups                             2.23% in 122 groups, reach 119.8 um         the same
MBIST, both final netlists               6,106 cycles, 18 of 18                      the same
Scan shift, 20 chains                    SCAN PASS                                   SCAN PASS
Scan inputs' loads                       19 ports PASS, 16 through partitions        the same
Four-state, gate level                   PASS (synthesized netlists, unchanged)      PASS
Idle power                               12.80% of full load                         12.80%
TopMetal2 spacing                        no pair among 79 merged shapes              the same
Current through each tap                 11.25 to 13.66 mA, 74.88 mA a rail          11.25 to 13.66 mA, 74.89 mA
Hand-off completeness                    PASS, 14 files, 197 pins                    PASS
=======================================  ==========================================  ==============================

The tap currents come from ``scripts/tap_currents.py``, new in this run:
T15's per-tap figures (14.2 to 17.3 mA) had been read from T15's solution,
and T19's taps had not been read.

The strict antenna deck of the sign-off notes (the kit's deck with a diode
counted only where the layers up to the one judged join it to the gate),
run on T20's GDS in 27 minutes, flags 54 markers at 12 gate positions; its
report gives each marker's cumulative ratios:

===========================  ==============  ==========  ===========================================
Gates near (um)              Where           Cumulative  Note
===========================  ==============  ==========  ===========================================
(807 to 816, 250 to 252)     ``u_part2``     201.1       six gates of one net; the partition alone,
                                                         run E8: 203.1
(1168, 991 to 993)           west channel    202.5       new in T20, Metal3 185.8 of it
(1404, 792 to 794)           ``u_part2``     270.9       spine edge of the copy, Metal4 138.5
(1423, 1236 to 1238)         ``u_part0``     308.8       spine edge of the copy, Metal4 206.3
===========================  ==============  ==========  ===========================================

The notes let a ratio up to 220 stand. The two gates beside the copies'
spine edges (the same positions as in T19) are over it. Read back in the
final databases, they are the partition's hold buffers on its input ports
(``hold4238`` on ``bist_cmd[18]`` in ``u_part0``, ``hold4249`` on
``bist_cmd[15]`` in ``u_part2``). The gate in the west channel is the input
of ``u_intake/hold9905``, a hold delay cell on ``word_stamp[11]``.

Why the pin diodes do not count for the two gates was read afterwards in
T20's final database with ``scripts/pin_net_layers.tcl`` (each wire segment
of the top net with its layer). Each of the two top nets serves the pins of
``u_part0`` and ``u_part2`` from one ``max_cap`` buffer in the spine, and
each pin has a diode beside it, placed before global routing::

    == u_part0/bist_cmd[18] net net5913
      pin antenna_in_10/A sg13g2_antennanp at 1498.08 1243.62
      Metal3 1469.28,1234.38 -> 1473.12,1234.38 (3.84 um)
      Metal4 1472.64,1222.62 -> 1472.64,1234.38 (11.76 um)
      Metal4 1473.12,1123.50 -> 1473.12,1222.62 (99.12 um)
      Metal5 1469.76,1123.50 -> 1473.12,1123.50 (3.36 um)
      Metal5 1473.12,1234.38 -> 1498.56,1234.38 (25.44 um)
      Metal4 1498.56,1234.38 -> 1498.56,1244.46 (10.08 um)
    == u_part2/bist_cmd[15] net net5928
      pin antenna_in_616/A sg13g2_antennanp at 1487.04 797.58
      Metal3 1469.28,796.74 -> 1473.60,796.74 (4.32 um)
      Metal4 1473.60,796.74 -> 1473.60,798.00 (1.26 um)
      Metal5 1473.60,798.00 -> 1483.46,798.00 (9.86 um)
      Metal5 1483.46,798.42 -> 1488.00,798.42 (4.54 um)
      Metal4 1473.60,809.34 -> 1473.60,871.08 (61.74 um)
      Metal5 1470.24,871.08 -> 1473.60,871.08 (3.36 um)

At both flagged pins the router joined the diode to the net through a
Metal5 jog, and a second Metal5 jog cuts the pin's Metal4 run off from the
trunk. At the deck's Metal4 step, which joins layers up to Metal4 only, the
gate inside the copy therefore sees the pin's Metal3 stub, the top's Metal4
run to the jog and the partition's own wire, with no diode; the kit's deck
counts a diode whatever layer joins it. The other pin of ``net5928``
(``u_part0``) is joined to its diode ``antenna_in_7`` on Metal2 and its gate
is not flagged. Mending it needs a rebuild: a diode inside the partition
beside each input pin, joined on the pin's own layer, or the pin diodes'
joins held to Metal3 and below in the top's route.

5. Sign-off of T20
==================

Three runs of ``signoff run signoff/nith_pol.toml -j 8`` were started on
T20's final database and GDS:

- The first (with ``--record``) passed setup at every corner and failed
  slack only because nothing failed under the pending row
  ``nith_pol:slack`` any more. It was stopped by hand there, the row was
  taken out, and the run started again.
- The second (commit 4779158 with that row out) failed the gate-level
  simulation of the final netlist in 12 of 24 items, every one on seed 1
  of the random power-up state: the MBIST collar's assertion that no write
  follows a read two cycles later (``rtl/bist_collar.sv``, line 96) failed
  13 ns after start in ``u_part2``'s flow-bank-0 collar, while ``rst_n``
  was still held low. The assertion has no reset qualifier, and with random
  power-up state a register whose reset is low from time zero sees no
  falling edge and keeps its random value until its first clock edge. The
  same bench with seeds 2 and 3 and all-ones passed, and T19's netlist had
  passed seed 1. The bench now turns assertions off until ``rst_n`` is
  released (commit b2d41e9); ``signoff run --only gatesim`` from a copy of
  the repository with that change passed 24 of 24, and the run was stopped
  before its DRC. Its lines up to that check are in the excerpt.
- The third, complete, at commit b2d41e9 with ``--record``: SIGNOFF PASS,
  30 checks passed, 4,063 s; the figures went to ``runs/signoff.csv`` and
  the tool's lines are in ``runs/excerpts/nith_pol_t20_signoff.txt``.

The figures below are from the complete run's report (``report.json``).

=====================================  ================================  ================================
Figure                                 T20                               T19
=====================================  ================================  ================================
Setup, slow corner (func, mbist)       +0.126 ns (south counter          -0.237 ns (83 endpoints)
                                       memory's read into its collar)
Setup, scan, slow                      +3.666 ns                         -
Hold, every corner                     +0.047 ns (fast)                  +0.041 ns (fast)
Port skew, func (limit 0.5 ns)         0.486 slow, 0.292 typ, 0.206 fast 0.491 slow, 0.292 typ, 0.206 fast
Clock-pin slew, typical                107.0 ps (limit 150)              106.9 ps
Mean clock arrival, clk                3.854 / 2.407 / 1.595 ns          3.857 / 2.408 / 1.596 ns
Power, sign-off workload               89.86 mW (macros 72.30 mW)        89.87 mW
Static drop                            0.330% (3.96 mV)                  0.331% (3.98 mV)
DRC, every deck                        clean                             clean
LVS                                    clean, partition from E12         clean
Verdict                                SIGNOFF PASS, 30 checks           SIGNOFF FAIL, 23 passed
=====================================  ================================  ================================

6. Still open
=============

- One ``make signoff`` from a clean checkout, and the release run: not made.
  T20's stages were built by make in this machine's build folder, and the
  base top's final stage was stamped anew by hand (section 2).
- The strict antenna deck's two gates over 220, the partition's hold buffers
  on ``bist_cmd[15]`` and ``bist_cmd[18]`` (section 4): their pins' diodes
  are joined through Metal5, which the deck's Metal4 step does not see; the
  mend needs a rebuild.
- The partition's slow view under-states the setup at ``rst_n`` by 0.29 ns
  (section 1); the top's reset bound stands in for it.
- ``rtl/bist_collar.sv``'s assertion has no reset qualifier; the RTL is
  frozen and the partition signed off, so it was not changed here.
- ``flow/common/eco_timing.tcl`` names each round's antenna diodes from
  ``eco_diode_0``; the top's hook renames the first round's, and the script
  itself waits for the partition's next build.
- ``scripts/check_drc_in_macros.py`` no longer runs in ``make signoff``:
  sign-off takes the partition copies as black boxes, so its checked GDS
  holds no SRAM cell of the kit and the script fails for want of them.
