.. ============================================================================
.. e5_e7_partition_eco.rst
.. Partition ECO runs E5 to E7: repair that keeps the routing
.. ============================================================================

=============================================
E5 to E7: an ECO that keeps the routing
=============================================

All three start from run R4's routed partition and its extraction (scaled
1.12 and 0.88), on 8 threads, and make the same repair as E4: SRAM outputs
over 45 fF buffered at the pin, slew repaired from 70% of the limit, setup
repaired 0.30 ns over, output ports that share a net with logic buffered.
The repair reaches +0.063 ns of setup at the slow corner on its estimate, as
in E4, and changes or moves 5,605 nets. E4 then routed the whole layout
again, globally and in detail, and sign-off read -0.420 ns.

Cause
=====

A full global route gives every net new guides, so the nets that the repair
left alone take new paths, and their extraction no longer holds. The
repair's 0.30 ns of margin covered its own nets, not a reroute of the rest.

Runs
====

E5 destroyed every wire but kept every guide, and started the incremental
global route before the repair. The detailed router followed the old guides,
but from its fifth iteration on one worker held each iteration for about 28
minutes (74 violations left after the seventh), and the run was stopped.

E6 kept the wires and started the incremental global route after the repair.
Only nets that the global router already knew were rerouted, and 1,097 new
nets had no guides, which the ECO's own check stopped on::

    [ERROR FLW-0906] 1097 nets have no route guides after the incremental global route

E7 keeps the wires of every net that the repair left alone, destroys the
wires of the 5,605 changed or new nets, and runs a plain global route, whose
guides the detailed router follows only for nets without wires (890 mm of
new global route, 14.7% of the tracks). Detailed routing reached no
violations in seven iterations, and three rounds of antenna repair, each
followed by a detailed route, added 46, 3 and then no diodes.

Results
=======

Sign-off of E7 (slow corner, capacitance scaled by 1.12), against E4:

=================================  ==========  ==========
Item                               E4          E7
=================================  ==========  ==========
Setup WNS, func and mbist (ns)     -0.420      -0.200
Failing setup endpoints            6           5
Setup TNS (ns)                     -0.957      -0.506
Hold                               met         met
Antenna violations                 2           0
Cells in the final netlist         26,993      26,966
Decap share                        4.83%       4.83%
=================================  ==========  ==========

E7's worst path is no longer the window select into the EWMA expiry compare
but ``verd_ready`` into the clock-gate enable of the output queue
(``u_output/_869_/GATE``), which starts at the port's input budget. The flow's
own final report, on the nominal extraction, read -0.151 ns for it. The
remaining miss is listed in ``signoff/pending``.
