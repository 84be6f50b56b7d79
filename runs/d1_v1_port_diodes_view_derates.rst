.. ============================================================================
.. d1_v1_port_diodes_view_derates.rst
.. Diodes at the partition's input gates, and views with their derates
.. ============================================================================

===============================================================
D1 and V1: diodes at the partition's input gates, derated views
===============================================================

Two changes to the partition's flow, each tried on the release build's
databases (E14, T22) before a new build from an empty folder was started
at commit 74d0cef. Neither trial is a sign-off run.

D1: a diode beside each gate on a partition input
=================================================

Cause
-----

The stricter antenna deck (the kit's deck with a diode counted only where
the layers up to the judged one join it to the gate) found four hold delay
cells on partition inputs over the 220 that may stand on T22's final GDS,
up to 682.6 at u_part0's ``bist_cmd[17]`` (``runs/t22_release_signoff.rst``).
The partition's abstract carries no antenna values, so the top routes long
channel nets to the pins without seeing the gates behind them, and the
top's diodes beside the pins were joined only through Metal4 or Metal5 at
three of the four.

Change
------

The partition's third ECO round puts an ``sg13g2_antennanp`` beside each
gate on the net of every input port but ``clk``, after its repair and
before its reroute (``flow/common/port_diodes.tcl``, ``ECO_PORT_DIODES`` in
``flow/pol_part/config.mk``). Only that round's stamp counts the file.

A first try put the diodes beside the pins. On E14's third-round database
(after repair) the legalizer took them up to 88.76 um from their pins: the
pins stand 0.42 um apart on the spine edge, and the rows behind them are
full of input buffers and hold cells. Beside the gates they land closer to
what they protect.

Trial
-----

The third round was run by hand on a copy of E14's kept-wire database, with
the release build's second-round router report, at eight threads, from the
content of commit f9c2ac8 (20 minutes), then the final stage and the
Activ fill. The round's lines::

    [INFO FLW-0901] Before repair slow: setup -0.001 ns, hold 0.249 ns
    [INFO FLW-0955] Put 108 diodes beside the gates of 108 input ports; 6 named input ports reach no gate
    [INFO FLW-0957] 108 port diodes placed, farthest 72.48 um from a gate of its net (eco_port_diode_bist_cmd_8__0)
    [INFO FLW-0901] After repair slow: setup 0.080 ns, hold 0.249 ns
    [INFO FLW-0901] After repair fast: setup 1.880 ns, hold 0.081 ns
    [INFO FLW-0902] 302 nets changed or new after the repair are routed again
    [INFO FLW-0905] Antenna round 1: 4 diodes added by the repair
    [INFO FLW-0916] Antenna round 2: no net over the limit

The round's router report was empty. The six ports without a gate are
``bist_cmd[26]`` to ``bist_cmd[31]``.

The partition cell of T22's final GDS was then replaced by the trial's GDS
(klayout, cell conflicts resolved by overwriting; T22's top routes reach the
same pins) and the stricter deck was run on the result at six threads (34
minutes):

==============================  ==================  ==========================
                                T22 as released     T22 with the trial's copy
==============================  ==================  ==========================
markers                         56                  20
gate shapes                     12                  4
cells over 220                  4 (up to 682.6)     0
largest cumulative ratio        682.6               201.1
==============================  ==================  ==========================

The 20 markers lie at the two positions that were already under 220 on
T22: ``u_cfg_decoder/_1230_`` near (1855, 1019) um at 201.12 and a gate
inside u_part2 near (355, 686) um at 201.06, each flagged from Metal3 up.

Not shown by the trial: the layers by which each new diode is joined (the
deck's result stands for that), the timing of the trial's layout at
sign-off, and the effect on the new build, whose own top is routed anew.

V1: the partition's views carry the derates' share of each input constraint
===========================================================================

Cause
-----

Run H2 found the views equal to the partition's timing with every derate at
1: ``write_timing_model`` leaves ``set_timing_derate`` out, and the top read
input setup up to 0.291 ns and hold up to 0.198 ns short
(``runs/h2_partition_view_derates.rst``).

Change
------

``scripts/view_derates.tcl`` measures, in the session that has just written
a view, each input's setup and hold requirement for a rising and a falling
input with the SDC's derates and with every derate at 1 (input delay 0, no
clock uncertainty), and adds the difference to the view's constraint value
of that check and transition. Before it adds anything, it checks that the
view's value is the derate-free requirement to within 2 ps, and it stops on
a measured port without its check in the view, an arc without a
measurement, or an unread report. ``scripts/partition_views.tcl`` calls it
for the placed and the tree views, and ``scripts/handoff/liberty.tcl`` for
the partition's hand-off Liberty.

Trial
-----

Tree views of E14's final layout with the release build's scaled
extraction, written by the views script (each corner in a session of its
own, 1 min 42 s for both), before the fold's guards for a reference pin
and for a second clock were added, neither of which the partition has::

    slow: [INFO FLW-0512] Derates folded into 430 constraint arcs of 108 inputs: setup +0.036 to +0.288 ns, hold +0.116 to +0.206 ns
    fast: [INFO FLW-0512] Derates folded into 430 constraint arcs of 108 inputs: setup +0.017 to +0.109 ns, hold +0.049 to +0.086 ns

Every view value agreed with the derate-free requirement to within 2 ps,
and the folded view differs from the release build's view in those 430
values only. The tables are ``runs/excerpts/v1_view_derates_slow.txt`` and
``v1_view_derates_fast.txt``, written by the script (``rst_n`` has no
falling arcs, hence 430 of 432).

The check was seen to stop on bad input twice:

- a copy of the views script that moved ``op_valid``'s hold value by 10 ps
  after writing the view::

      [ERROR FLW-0513] The view's hold arc of op_valid (rise) is 0.85049 ns, the derate-free requirement 0.84049 ns

- the top's hand-off Liberty of T22, where ``rst_n`` is bounded by
  ``set_max_delay -ignore_clock_latency`` and a second clock (``tck``)
  is defined, so the period less the slack is no requirement::

      [ERROR FLW-0513] The model's setup arc of rst_n (rise) is 3.37293 ns, the derate-free requirement 5.16940 ns

The top's hand-off Liberty is therefore written as before, without the
fold, and the fold now stops on a design with more than one clock
(FLW-0516). The top's own model keeps its constraint arcs derate-free; the
integrator's tool derates its delay arcs but not those.

What it changes
===============

- The new build's top reads views whose input checks include the
  partition's derates, so the top's repair and sign-off see the boundary
  paths as flat timing does. The top's reset bound in
  ``flow/nith_pol/eco2.sdc`` stays, and now comes on top of the folded
  recovery arc at ``rst_n``.
- Both changes reach the top only through a new build; they are judged on
  its final layout.
