================================================================
E18 and T26: fill at the copies' edges, diodes on long nets
================================================================

Purpose
=======

T25's GDS broke rules that sign-off does not judge on it. The kit's fill
spacing rules (M2Fil.c to M5Fil.c, TM1Fil.b) were broken at the partition
copies' edges, and the stricter antenna deck flagged one partition input
(``u_part0/bist_cmd[20]``, 479 on Metal4 against 200). Sign-off takes the
partition as a black box at the top and leaves the kit's extra rules out
at this size, and its antenna check does not see the metal and gates
inside the partitions and the SRAMs. This build mends both at the flow and
adds an own check for each.

Both levels were built by make from an empty build folder, in a build
clone that followed main from commit f3c2a09 to a37437f while it ran.
Make was started again at each commit that changed a stage's inputs
before that stage ran, and every stage resumed by content.

Causes and fixes
================

The partition's abstract covers its core and pins, so the top routes in
the 10 um die margin around each copy. The partition had filled that
margin itself, and the top had taken its own fill off the whole outline,
so the partition's fill stood next to the top's wires there (MnFil.c).
The top's margin fill on TopMetal1 kept 1 um from the top's core, whose
own fill reaches its edge (TM1Fil.b needs 3 um between fill shapes).

- The partition no longer fills its margin (``FILL_MARGIN = 0``), and its
  core fill keeps 1 um off the core's edge, 3.5 um on TopMetal1
  (``flow/common/fill_edge.tcl``).
- The top clears its fill from each copy's abstract box plus a halo of
  1 um (3 um on TopMetal1), and fills the margin around its own wires
  (``flow/common/fill_clear.tcl``).
- The top's margin fill on TopMetal1 and TopMetal2 keeps 3.5 um from the
  core (``flow/common/fill.tcl``).

The port diode of ``bist_cmd[20]`` had been legalized 72 um from its gate
and was joined to the net through Metal5 only. The third ECO round now
moves a port diode left over 5 um from its gate into the place of the
nearest decap cell within 20 um, and puts a diode beside every SRAM input
whose net spans over 100 um, since the SRAM's own wire behind the pin
takes up to 41% of the ratio limit (``flow/common/port_diodes.tcl``).

Results
=======

The partition's third round::

    [INFO FLW-0955] Put 110 diodes beside the gates of 108 input ports; 6 named input ports reach no gate
    [INFO FLW-0961] Put 26 diodes beside SRAM inputs whose nets span over 100 um, of 1120 inputs
    [INFO FLW-0958] 7 port diodes took the place of a decap cell nearer their gate
    [INFO FLW-0957] 110 port diodes placed, farthest 73.26 um from a gate of its net (eco_port_diode_op_data_1__0); 76 over 5 um
    [INFO FLW-0962] 26 SRAM input diodes placed, farthest 38.47 um from its pin (eco_macro_diode_u_mem_u_sub_u_macro_A_MEN)

The swap moved 7 diodes only: the rows beside the port pins hold no free
site and few decap cells, and 76 of 110 port diodes stand over 5 um from
their gate. The stricter deck finds no fault on them (below), but it does
not prove that each is joined below the layers that it judges.

The top's route stage and third round::

    [INFO FLW-0803] 460 antenna_in cells, farthest 40.10 um from its pin (antenna_in_659), 369 over 10 um
    [INFO FLW-0803] 881 antenna_out cells, farthest 26.61 um from its pin (antenna_out_844), 95 over 10 um
    [INFO FLW-0961] Put 6 diodes beside SRAM inputs whose nets span over 100 um, of 616 inputs
    [INFO FLW-0462] Fill shapes removed at 4 blocks: Metal1 4026, Metal2 2422, Metal3 3341, Metal4 2401, Metal5 4090, TopMetal1 0; 493053 kept

The own checks on the final GDS of the third round (T26, ``eco3``) and
again on the sizing stage's (``eco4``, ``runs/excerpts/nith_pol_t26_layout_checks.txt``),
with the same result:

=================================  ========================  =======================================
Check                              T25 (reported)            T26
=================================  ========================  =======================================
Stricter antenna deck, over 220    1 net, 479 on Metal4      none; 28 markers at 6 places from 200
                                                             to 220 (``make check-antenna-strict``)
Kit main and maximal decks on the  MnFil.c on Metal2 to 5,   no marker in the four bands
copies' edge bands                 TM1Fil.b                  (``make check-edge-drc``)
=================================  ========================  =======================================

The edge check cut a band from 15 um inside to 10 um outside each copy,
5 um wider for the cut, and ran each copy's cut on its own: on ``eco3``
the main deck took 125 to 133 s a copy, the maximal deck 1,362 to 1,452
s, and the stricter antenna deck 1,541 s on ``eco4``. 36,225
markers lay only at the cut edges and 32 off-grid pin markers inside the
SRAMs, neither counted. Density and the antenna deck are not run on a cut.
On the partition alone (E18) the stricter deck found no marker (352 s).

Sign-off
========

Partition E18, make's sign-off run (``runs/excerpts/pol_part_e18_signoff.txt``):
SIGNOFF PASS, 30 checks, with the kit's extra rules run (862 rules, no
marker). Setup +0.024 ns (E17: +0.030 ns), hold +0.040 ns, clock port skew
0.498 ns against 0.5, 17.36 mW.

Top T26 after the third round, make's sign-off run
(``runs/excerpts/nith_pol_t26_eco3_signoff.txt``): SIGNOFF FAIL, 29
checks passed, DRC and LVS among them, and two failed::

    FAIL  slack        58 of 60 items passed, 777 s
            fail setup/func/slow_1p08V_125C: -0.032428 ns (at least 0), u_west_port/head_valid$_DFFE_PN0P_/Q to u_distributor/g_queue[2].u_queue/out_data[3]$_DFFE_PN0P_/D; 14 of 16443 endpoints miss, by 0.1568 ns in all
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 18958, recorded as 18964 (within 0.02)

T25 had met setup by 4.8 ps. The third round's repair estimated -0.024 ns
before and after it ran. The path runs through single-drive stages of 0.37
to 0.67 ns (``fanout5396``, ``fanout790``, ``_3289_``).

Sizing stage (T26, ``eco4``)
============================

A stage after the third round (``flow/nith_pol/eco_size.tcl``) sizes up
every stage over 0.25 ns on the worst paths under 0.05 ns, on the third
round's extraction scaled as sign-off scales it, and routes again only the
nets of the sized or moved cells::

    [INFO FLW-0981] Before sizing slow: setup -0.032 ns, hold 0.064 ns
    [INFO FLW-0986] Pass 1 sized 32 stages on 34 paths under 0.05 ns
    [INFO FLW-0981] After pass 1, on the old wires slow: setup -0.023 ns, hold 0.064 ns
    [INFO FLW-0986] Pass 2 sized 0 stages on 29 paths under 0.05 ns
    [INFO FLW-0987] 163 nets of sized or moved cells are routed again

After the first pass the worst path is counter memory 0's read into
``u_drop_counters/memory_0_data[8]`` (-0.023 ns), which has no stage to
size: 6.98 ns of the SRAM's clock-to-output and one buf_8. T25 met it by
4.8 ps. Its SRAM is clocked 0.71 ns after the capturing register. Moving
that SRAM's clock earlier, against the setup of the paths into it, was
not tried.

The stage's detailed route ended with no violation and check_antennas
with none over the limit. Make's sign-off of the sized layout
(``runs/excerpts/nith_pol_t26_signoff.txt``, 05:33 to 06:23 UTC): SIGNOFF
FAIL, 29 checks passed, DRC (2,838 s) and LVS among them, and the same two
failed::

    FAIL  slack        58 of 60 items passed, 338 s
            fail setup/func/slow_1p08V_125C: -0.02534 ns (at least 0), u_counter_mem/u_mem0/u_macro/A_DOUT[8] to u_drop_counters/memory_0_data[8]$_DFFE_PN0P_/D; 13 of 16443 endpoints miss, by 0.125 ns in all
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 18958, recorded as 18964 (within 0.02)

========================  ==============  ==============  ==============
Figure                    T25 (release)   T26 third       T26 sizing
                                          round           stage
========================  ==============  ==============  ==============
Setup, slow corner        +0.0048 ns      -0.032 ns       -0.025 ns
Endpoints that miss       0               14              13
Hold                      +0.030 ns       +0.045 ns       +0.044 ns
Power                     90.62 mW        90.66 mW        90.67 mW
========================  ==============  ==============  ==============

Open
====

- Top setup: T26 misses sign-off's setup (above). The top is not signed
  off on this build; release 1.1 (E17 and T25) stands.
- 76 partition port diodes and 369 top pin diodes stand over their reach.
  The stricter deck passes T26, but the diodes' join layers were not
  traced one by one, so a later route can move a fault onto another net.
- The edge check covers the bands around the copies only, not the die
  margin along the spine.
