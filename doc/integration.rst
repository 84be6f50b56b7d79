.. ============================================================================
.. integration.rst
.. Chip integration notes for the nith_pol block
.. ============================================================================

==========================
Nith-POL integration notes
==========================

Nith-POL is delivered to the chip as one hard block, ``nith_pol``, built in
IHP SG13G2 for 120 MHz around four copies of the hardened partition
``pol_part`` and two counter memories. Its figures are taken from run T28
of the top and from run E19 of the partition, built by make from an empty
build folder (signed off at commits 3133987 and f4b9a84), where those runs
measured them, and otherwise from run T25 of the top with E17 of the
partition, the build of release 1.1 (commit 3ff64dd); each figure names
its run. The
outline, macro placement, pin spans and tap positions are the same in all
of them.

**Both levels give SIGNOFF PASS on main: partition E19 and top T28**
(section 9). Release 1.1, with partition E17 and top T25, is the last
release.
Figures marked as estimates rest on the partition's timing models or on
the typical corner alone (section 8.2).

1. Outline and pins
===================

1.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner of the
die. The outline and the placement of its macros in run T25 (the same as
in T19) are listed below.

=====================  ===========  ====================  ====================
Item                   Orientation  Lower left (um)       Upper right (um)
=====================  ===========  ====================  ====================
Die                                 0, 0                  3816.96, 2008.56
Core                                10.08, 11.34          3806.88, 1995.84
``u_part0``            R0           10.08, 1023.96        1469.28, 1998.24
``u_part1``            MY           2347.68, 1023.96      3806.88, 1998.24
``u_part2``            MX           10.08, 10.20          1469.28, 984.48
``u_part3``            R180         2347.68, 10.20        3806.88, 984.48
Counter memory 0       R0           1565.28, 1748.39      2250.77, 1968.16
Counter memory 1       MX           1565.28, 39.02        2250.77, 258.79
=====================  ===========  ====================  ====================

The block holds wiring, grid or fill on every metal layer up to TopMetal2
(T19), so the chip routes nothing across it.

1.2 Pins
--------

Signal pins lie on all four edges, as listed below for run T25. West and
east pins are 0.72 x 0.20 um on a 0.42 um pitch, and north and south pins
0.20 x 0.72 um on a 0.48 um pitch. Spans and positions are given at the pin
centres, as in the pin-order file.

=====  ==================================================  ====  ==================  ==========================================
Edge   Ports                                               Pins  Layer               Span (um)
=====  ==================================================  ====  ==================  ==========================================
West   ``desc_*``, ``cfg_in_*``, ``cfg_out_*``             112   Metal3 (94),        y 984.90 to 1023.96
                                                                 Metal5 (18)
East   ``verd_*``                                          34    Metal3              y 993.30 to 1015.14
North  ``clk``, ``rst_n``, scan ports of chains 0 to 7     18    Metal2              x 1469.76 to 1473.12, 2256.48 to 2347.68
South  ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,     31    Metal2              x 1469.28 to 1481.76, 1557.12 to 1560.48,
       ``scan_en``, ``test_mode``, scan ports of chains                              2343.84 to 2347.20
       8 to 19
=====  ==================================================  ====  ==================  ==========================================

The west and east pins sit in the mouths of the channel between the
partition rows. Descriptor and configuration inputs pass a register stage at
the west edge, the ready outputs and the configuration responses come from
registers, and verdicts leave from a register at the east edge
(specification, sections 4.1, 4.3 and 7.1). The north and south pins stand
in the columns beside the counter memories. The pin-order file of the
hand-off gives the position of each pin.

2. Supplies
===========

2.1 Taps
--------

VDD and VSS each enter at six TopMetal2 taps, three on the north edge and
three on the south edge of the spine. Each tap is a 10 x 10 um square on the
rail's outermost TopMetal2 strap, and the sign-off run feeds the rails at
the same points. The tap centres in run T25 (the same as in T19) are
listed below.

=====  ======  ============================  ========
Rail   Edge    Centres, x (um)               y (um)
=====  ======  ============================  ========
VDD    south   1634.28, 1884.28, 2184.28     41.72
VDD    north   1634.28, 1884.28, 2184.28     1991.72
VSS    south   1609.28, 1909.28, 2209.28     66.72
VSS    north   1609.28, 1909.28, 2209.28     1966.72
=====  ======  ============================  ========

TopMetal2 is the kit's top layer, so the chip's supply reaches the taps on
TopMetal2 from the north and south die edges. TopMetal2 lines wider than
5 um keep 5 um apart where they run side by side for over 50 um (TM2.bR).
The block's own TopMetal2 has no such pair (T25), and the chip's straps at
the taps must meet the same rule.

2.2 Current and drop
--------------------

The block's static drop budget is 2% of the supply at 1.25 times full-load
power, which is 1.6% at full load, split into 1.0% for the top and 0.6% for
the partition (specification, section 8). The whole budget is spent inside
the block and counted from the taps. The block therefore assumes the
nominal supply at its taps, and the drop in the chip's grid up to the taps
needs a budget of the chip's own.

The figures below are estimates. Power is computed at the typical corner
(1.20 V, 25 C) only, and each partition copy enters the top's figure with
the power of its own run (17.36 mW, E19) rather than with the block's
workload. The standard-cell row comes instead from the idle and full-load
runs of both final netlists with typical parasitics.

==============================================  ================================  =======
Item                                            Figure                            Run
==============================================  ================================  =======
Power at sign-off's workload, taken as full     90.67 mW, of which 72.80 mW in    T28
load                                            the macros
Supply current per rail, at 1.20 V              75.5 mA                           T25
Current through one tap                         11.36 to 13.77 mA                 T28
Standard-cell power, idle and full load         7.89 and 59.69 mW                 T25
Static drop of the top, full load               0.348% (4.18 mV)                  T28
Static drop of the top, 1.25 x full load        0.436%, limit 1.25%               T28
Static drop of the partition, full load         0.065% (0.79 mV)                  E19
Static drop of the partition, 1.25 x full load  0.082%, limit 0.75%               E19
Worst strap current at 1.25 x full load         0.17 of the DC limit (top),       T28, E19
                                                0.11 (partition)
==============================================  ================================  =======

The current through each tap is read from the sign-off's drop solution of
T28 by ``scripts/tap_currents.py``, which sums the current that leaves each
10 um tap along TopMetal2 and through its vias. The six taps of each rail
carry 75.55 mA (VDD) and 75.56 mA (VSS) together, the outer taps on the
south and north edges 12.46 to 13.77 mA and the middle ones 11.36 to
11.75 mA.

3. Clocks
=========

The block has two clocks, asynchronous to each other, as listed below.

=======  ========================  ==========  ======================
Clock    Port                      Period      Modes
=======  ========================  ==========  ======================
``clk``  north edge, x 2343.84 um  8.333 ns    ``func``, ``mbist``
``clk``                            40 ns       ``scan``
``tck``  south edge, x 1559.04 um  50 ns       every mode
=======  ========================  ==========  ======================

Insertion delay is taken here as the mean clock arrival at the registers,
which is also the point that the port budgets of section 5 count from. It
is the same in every mode. The figures of the final layouts are listed
below.

======================================  ===========  ===========  ===========  ======
Clock (ns)                              Slow         Typical      Fast         Run
                                        1.08 V,      1.20 V,      1.32 V,
                                        125 C        25 C         -40 C
======================================  ===========  ===========  ===========  ======
``clk``, block                          3.810        2.391        1.592        T28
``tck``, block                          1.954        1.211        0.800        T28
``clk``, partition from its own pin     2.653        1.631        1.051        E19
======================================  ===========  ===========  ===========  ======

The chip's registers on the block's ports should see their clock edge when
the block's registers do, 3.810 ns after the edge at the ``clk`` pin at the
slow corner. Any difference comes off the setup budget on one side of the
port and the hold margin on the other. The port registers stand within
0.424 ns of the mean arrival in ``func`` at the slow corner, and the
clock-pin slew is 121.3 ps at the typical corner (both T28). The clock
skew over the block is 1.303 ns at the slow corner (T28). The load that
the ``clk`` and ``tck`` pins put on the chip's tree is not measured.

4. Resets
=========

Both resets are active low and asserted asynchronously. Their minimum
lengths and behaviour, from the specification (section 2.3) and the
interface datasheet (section 6), are listed below.

==========  ==========================  ===============================================
Reset       Minimum                     Release
==========  ==========================  ===============================================
``rst_n``   3 ``clk`` cycles (25 ns)    Through a two-stage synchronizer. The internal
                                        reset ends on the second rising edge of ``clk``
                                        with ``rst_n`` high, and every table and counter
                                        is then swept to zero within 520 cycles, with
                                        the ready and valid outputs low.
``trst_n``  1 ``tck`` cycle (50 ns)     Not synchronized. The TAP goes to
                                        Test-Logic-Reset and a running MBIST aborts.
==========  ==========================  ===============================================

Neither reset depends on the other being released first. ``rst_n`` leaves
the TAP as it is and aborts a running MBIST. ``trst_n`` changes nothing
outside the TAP but the MBIST run. In scan mode ``rst_n`` passes around the
synchronizer, so it is held high while the chains shift. Inside the block
both reset wires are bounded to one ``clk`` period from the pin (8.333 ns,
40 ns in scan mode).

5. Port budgets
===============

The budgets below are the time that the chip takes outside the block, as
set by the locked sign-off limits and the constraints of each mode. An
input may reach its pin up to this long after the rising clock edge, and an
output must be taken this long before the next rising edge; ``tms`` and
``tdi`` alone count from the falling edge of ``tck``, so they reach their
pins up to 20 ns after it, 5 ns before the rising edge that takes them. All
count from the mean clock arrival at the block's registers (section 3), and
every minimum is 0 ns.

================================================  =======  ====================  ===========
Ports                                             Clock    ``func``, ``mbist``   ``scan``
                                                           (ns)                  (ns)
================================================  =======  ====================  ===========
``desc_valid``, ``desc_data``, ``desc_ready``     clk      3.3                   3.3
``verd_valid``, ``verd_data``, ``verd_ready``     clk      4.2                   4.2
``cfg_in_*``, ``cfg_out_*``                       clk      3.7                   3.7
``scan_in``, ``scan_out`` [18:0], ``scan_en``,    clk      5.0                   24.0
``test_mode``
``tms``, ``tdi``, ``tdo``, ``scan_in[19]``,       tck      20.0                  20.0
``scan_out[19]``
================================================  =======  ====================  ===========

Every input is driven by an sg13g2_buf_4 and every output loads 10 fF.
Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns, with 5% derates
early and late, in every mode. ``func`` and ``mbist`` hold ``scan_en`` and
``test_mode`` at 0, and ``scan`` holds ``test_mode`` at 1. The tester drives
``tms`` and ``tdi`` from the falling edge of ``tck`` and samples ``tdo``,
which changes on the falling edge, at the rising edge. ``rst_n`` and
``trst_n`` have no budget (section 4).

In ``func`` and ``mbist`` the setup paths from ``scan_in[0]`` to
``scan_in[18]`` are false. Every load of these ports is a scan data pin
whose enable is driven from ``scan_en``, which both modes hold at 0, so no
value on them is captured there. Their hold is still timed, and ``scan``
times the same paths at the shift clock.

6. Test access
==============

6.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and runs at
up to 20 MHz. Registers shift from ``tdi`` to ``tdo`` least significant bit
first. The instructions are listed below, and every other code selects
BYPASS.

======  ================  ========  ==========================================
Code    Instruction       DR bits   Register
======  ================  ========  ==========================================
0x1     IDCODE            32        0x14E50001, selected after Test-Logic-Reset
0x8     MBIST_CTRL        1         Start bit, loaded at Update-DR
0x9     MBIST_STATUS      296       Status, captured at Capture-DR
0xF     BYPASS            1         Bypass
======  ================  ========  ==========================================

The manufacturer field of IDCODE is 0. It is set in the TAP's RTL, so the
chip's own code takes a change there.

6.2 MBIST run
-------------

MBIST tests all 18 macros in lockstep. Each macro gets an interconnect test
on its functional pins and then March C- on its BIST pins (interface
datasheet, section 8.3). A run is made as follows.

1. Run ``clk`` at 8.333 ns with ``scan_en`` and ``test_mode`` low and
   ``rst_n`` high, after the zero sweep that follows reset.
2. Reset the TAP with ``trst_n``, or with five ``tck`` cycles of ``tms``
   high.
3. Select MBIST_CTRL and shift in a 1. The run starts on the rising edge
   of the start bit, which the Test-Logic-Reset of step 2 has cleared.
4. The block stops intake at ``desc_*`` and ``cfg_in_*``, completes every
   accepted descriptor and request, tests the macros and sweeps every table
   and counter to zero. Its ready outputs stay low until the sweep ends.
   The drain needs ``verd_ready`` and ``cfg_out_ready``, and drain_wait
   reads 1 while either holds a word back.
5. Select MBIST_STATUS and read it until busy is 0 and done is 1. pass is 1
   when no macro failed.

A run with a drain, from the release of a held ``verd_ready`` to the end of
the zero sweep, took 6,105 ``clk`` cycles in the block bench on the RTL
(T25's sign-off) and 6,106 on both final netlists (T25 with E17), against the limit of 50,000.
At 120 MHz that is 50.9 us, plus the TAP accesses at the tester's ``tck``.
A test reset or Test-Logic-Reset aborts a run, and done then stays 0.

6.3 MBIST result
----------------

The status register holds four flags and one 16-bit result for each macro,
as listed below. Macro fields are valid when done is 1.

==================  ============  ====================================================
Bits                Field         Meaning
==================  ============  ====================================================
[0]                 busy          A run, its drain or its zero sweep is in progress
[1]                 done          A run completed since the last start
[2]                 drain_wait    The run waits for a held verdict or response
[3]                 pass          done, and no macro failed
[7:4]               zero          Always 0
[16m+23:16m+8]      macro m       Result of macro m, table below
==================  ============  ====================================================

A failing macro names the first failing pin from the interconnect test, or
the first failing address from March C-, in the fields below.

=========  ==========  ===========================================================
Bits       Field       Meaning
=========  ==========  ===========================================================
[15]       fail        The macro failed
[14:13]    kind        0 none, 1 data pin, 2 address pin, 3 memory cell
[12]       port        0 port A, 1 port B (counter memories only)
[11:9]     zero        Always 0
[8:0]      location    Data or address pin number, or first failing address
=========  ==========  ===========================================================

The macro numbers map to the instances below. Macros 0 to 15 are those of
partition k = m / 4, in the order given.

==========  ====================================  ================================
Macro m     Instance                              Cell
==========  ====================================  ================================
4k          ``u_partk/u_mem/u_flow0/u_macro``     RM_IHPSG13_1P_512x64_c2_bm_bist
4k + 1      ``u_partk/u_mem/u_flow1/u_macro``     RM_IHPSG13_1P_512x64_c2_bm_bist
4k + 2      ``u_partk/u_mem/u_sub/u_macro``       RM_IHPSG13_1P_256x64_c2_bm_bist
4k + 3      ``u_partk/u_mem/u_pc/u_macro``        RM_IHPSG13_1P_64x64_c2_bm_bist
16          ``u_counter_mem/u_mem0/u_macro``      RM_IHPSG13_2P_512x32_c2_bm_bist
17          ``u_counter_mem/u_mem1/u_macro``      RM_IHPSG13_2P_512x32_c2_bm_bist
==========  ====================================  ================================

6.4 Scan
--------

``test_mode`` high opens every clock gate and passes ``rst_n`` around the
reset synchronizer, and ``scan_en`` high shifts the chains. Chains 0 to 18
shift on ``clk`` at 40 ns and chain 19 on ``tck``, with ``rst_n`` and
``trst_n`` held high. The chain lengths traced through the final databases
(T25, with the partitions of E17) are listed below.

=================================  ===============================  ==========================  ======
Chains                             Registers                        Shift cycles                Clock
=================================  ===============================  ==========================  ======
4k to 4k + 3, in ``u_partk``       Partition                        635, 635, 635, 632          clk
16, 17, 18                         Top, ``clk`` domain              2,478 each                  clk
19                                 Top, ``tck`` domain              330 (331 flops, the first   tck
                                                                    on the falling edge)
=================================  ===============================  ==========================  ======

The chains hold 17,913 flops, 7,765 in the top and 2,537 in each partition
(T25, E17). The shift simulation of both final netlists passed on all 20
chains with 320 pattern bits each (T25 with E17). Loading the longest chain takes
2,478 shift cycles, 99.1 us at 25 MHz. No test patterns beyond the shift
test have been made.

7. Spare cells
==============

Spare cells stand in groups for metal-only fixes. Every group at both levels
holds the cells below, named ``spare_<group>_<cell>`` (under ``u_part0`` to
``u_part3`` in the partition copies). The gates are dont_touch. The flop is
not, since a dont_touch flop stops the clock tree builder, and it lies on no
scan chain. Three tie cells hold every input of the group low.

===========================================================  ======  ========================
Cell                                                         Count   State
===========================================================  ======  ========================
sg13g2_sdfrbp_1                                              1       Inputs tied low
sg13g2_mux2_1, sg13g2_buf_4, sg13g2_inv_4, sg13g2_a21oi_1,   1 each  Inputs tied low,
sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1                          dont_touch
sg13g2_tielo                                                 3       Drives the inputs above
===========================================================  ======  ========================

The block holds 402 groups, 122 in the top (T25) and 70 in each partition
copy (E17). Their centres are listed below by region, the partition's in its
own coordinates as drawn (R0).

==============================================  ======  ===========================================
Region                                          Groups  Centres (um)
==============================================  ======  ===========================================
Spine, between the counter memories             74      x 1538 to 2281, y 270 to 1735
North end, over and beside counter memory 0     11      x 1544 to 2274, y 1778 to 1979
South end, over and beside counter memory 1     13      x 1544 to 2274, y 28 to 221
West channel                                    12      x 20 to 1418, y 996 to 1011
East channel                                    12      x 2388 to 3768, y 996 to 1011
Partition, over and beside the macros           35      x 20 to 658, y 93 to 954
Partition, logic                                35      x 794 to 1398, y 62 to 892
==============================================  ======  ===========================================

Every point of the core lies within 120 um of a group's outline, at worst
117.5 um in the top outside the partition copies (T25) and 117.1 um in the
partition (E17). Spares take 2.23% of the top's cell area (T25) and 2.64% of
the partition's (E17). No group spans more than 50 um, the widest being
34.6 um in the top (T25) and 39.8 um in the partition (E17), and each group
holds its 11 cells. The centres above are those of each group's outline.
The exact position of every spare cell is held in the final databases of
T25 and E17.

8. Hand-off views
=================

8.1 Views
---------

``make handoff`` builds the views below from the final layouts of T25 and
E17, and its completeness check passes at both levels (14 files each,
293 and 197 pins, no miss).

==================  =================================================================
View                Content
==================  =================================================================
GDS                 The block with metal and Activ fill, the four partition copies
                    and the kit's SRAM cells
LEF                 Abstract with the outline, the signal pins and the supply taps
Liberty             Timing at the slow, typical and fast corners
Verilog netlists    Final netlists of the top and the partition
SPEF                Extracted parasitics of the top and the partition at the three
                    corners
SDC                 One standalone file for each mode (``func``, ``scan``, ``mbist``)
Pin order           Edge, order and position of every port
==================  =================================================================

The set leaves out the following:

- The placed databases, which hold the position of each spare cell.
- Any test pattern beyond the scan shift test.
- A current map of the grid, for which section 2.2 stands in.

8.2 Estimates
-------------

The figures below rest on an abstract or on one corner, and are estimates.

- The top's slack (T28: setup +0.087 ns, hold +0.035 ns) is timed through
  the partition's timing models, which were written from E19's extraction
  scaled per corner as sign-off scales it, one corner a session, with the
  share of the partition's derates folded into each input check
  (``scripts/view_derates.tcl``); any timing view written from the top
  rests on the same models. The top's own hand-off Liberty keeps its input
  checks derate-free: its inputs are bounded by exceptions and a second
  clock, where the fold's measure does not hold. Flat timing of both final
  netlists, with sign-off's port reference registers, gives setup +0.024 ns
  at the slow corner and hold +0.035 ns at the fast corner (T28 with E19).
- Power, supply current and static drop (section 2.2) are computed at the
  typical corner only, with each partition copy at its own run's power.
- Idle power (13.22% of full load, T25 with E17) uses the typical parasitics.
- The partition's DRC (E17) takes the kit's SRAM cells as black boxes and
  holds no result inside them.

9. Open items
=============

Both levels give SIGNOFF PASS, E19 in ``make signoff`` at commit f4b9a84
and T28 in ``make signoff`` at commit 3133987 with E19's sign-off taken
as made. The items below are open, each with its figure and run.

======================  ===============================================================  ======
Item                    State                                                            Run
======================  ===============================================================  ======
Read clock of counter   The top's worst setup path is counter memory 0's read, +0.087    T28
memory 0                ns; the last ECO stage moved its clock by one latency stage
                        only, since it measures the capture registers' late arrival
Hold into counter       +0.035 ns at the fast corner, the zero sweep's address into      T28
memory 0                counter memory 0's port B
Thin margins            The partition's clock port skew is 0.498 ns against 0.5 ns and   E19
                        its setup +0.024 ns
Views of T28            The hand-off views (section 8), the idle power and the scan      T25
                        chain lengths and spare-group positions above were last made
                        or read on T25 with E17
======================  ===============================================================  ======

The IDCODE manufacturer field is still 0 (section 6.1).

10. Release
===========

Release 1.1 is commit 3ff64dd, with partition E17 and top T25. Both levels
give SIGNOFF PASS in their release runs (partition E17: 30 checks; top
T25: 31 checks), and every own check of ``make signoff`` passed on them.
Its GDS breaks two rules that sign-off does not judge: the kit's fill
spacing (MnFil.c on Metal2 to Metal5, TM1Fil.b) where the top's wires run
in the copies' die margin, and the stricter antenna deck at one cell on
``u_part0``'s input ``bist_cmd[20]`` (470.6 against 220). Main mends both;
the stricter deck and the edge check run on every ``make signoff``.
