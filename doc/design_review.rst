.. ============================================================================
.. design_review.rst
.. Plan review findings, fixes and covering tests
.. ============================================================================

======================
Nith-POL design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan against the requirements added cases S1 to S4. Every
finding below held for the plan, was fixed there or in the specification, and
names the test or run that covers it. The status column names the runs in
which that test last passed on the design, or says why the finding is still
open. Bench tests count in the sign-off runs. In run E7 the partition's
sign-off ran the partition bench on the RTL and on the final netlist, and
in run T25, the top of release 1.1, the complete ``--record`` run (which
failed only on the pending row that its figures replaced) and the release
run (SIGNOFF PASS) ran the block bench on the RTL (16 of 16) and on
the synthesized and final netlists (24 of 24), with the MBIST defect test
that reads the netlists' instance names (T19) and with assertions off until
the power-on reset is released; the partition's release run E17 ran the
partition bench. The status T14 or T15 names the top's
earlier runs. The reference model has not changed since commit 585c6a1, and its
self-check passed again at commit daa54be.

1. Findings
===========

The findings of both readings are listed below.

===  ========  ===============================================================  ==============================================================  ==================================  ========================
ID   Severity  Failing case                                                     Fix                                                             Covered by                          Status
===  ========  ===============================================================  ==============================================================  ==================================  ========================
R1   serious   A descriptor queued across a tick edge meets an entry that the   Stamps and last ticks of 16 bits, sweep judged against          ``pol_part_tb`` tick_floor,         passed, E17, T25
               sweep aged on the current tick, and passes where it should       ``tick_floor`` and writing last = ``tick_floor``, exactness     ``nith_pol_tb`` backpressure
               drop                                                             bound of 32,768 ticks
R2   serious   A descriptor in the first frame after a flow-table write reads   Flow index compared with the window from c0, subscriber index   ``pol_part_tb`` flow_write          passed, E17
               the old subscriber index                                         from the newest hit at c2, one empty frame after a flow write
R3   serious   Queues of 4 carry 96 M/s against a full load of 108 M/s          Queues of 16, order queue for every descriptor in flight,       ``nith_pol_tb`` workload and        passed, T25
                                                                                verdict queues with issue credits                               saturation
R4   serious   BIST enables switch with traffic in flight, and an aborted run   Start on a synchronized edge, drain, pause the sweep, idle      ``nith_pol_tb`` mbist and resets,   passed, T25
               leaves checkerboard words read as shares                         cycles around each switch, zero sweep on every exit             final-netlist MBIST simulation
R5   serious   ``cfg_out_ready`` held low fills the response buffers and stops  Requests accepted only with their response space reserved       ``nith_pol_tb`` backpressure        passed, T25
               every port
R6   moderate  The reset synchronizer on a scan chain resets every register in  Synchronizer bypassed in test mode, ``trst_n`` not              Scan shift simulation of the final  passed, T25
               mid-shift                                                        synchronized, no chain ends on a first synchronizer stage       netlists
R7   moderate  A zero-length frame on a zero share passes                       A share of 0 drops every frame at that level                    ``nith_pol_tb`` config,             passed, T25
                                                                                                                                                model self-check
R8   moderate  Drops two cycles apart read a counter before the first           Reads compared with both increments in flight, newer sum wins,  ``nith_pol_tb`` counters            passed, T25
               increment is written and lose a count                            clears through the same path
R9   serious   Spare cells out of reach over back-to-back macros and behind     Strips of rows between the middle macros and behind flow bank   Spare-cell distance script at each  passed, E17, T25
               the outer macros                                                 0, rows on both sides of each counter memory, halos of at most  level
                                                                                10 um
R10  serious   Counter memories block the east partitions' pin clusters         South copies MX and R180, counter memories R270 with pins       Floorplan check script              passed, E7, T13
                                                                                facing west (changed, see section 2)
R11  moderate  A sweep in every frame keeps the partition's root clock gate     Sweep in one frame of 16, busy only for that frame              Idle power run against full load    passed, T25
               open with the PONs dark
S1   serious   A level that is not charged restarts its decay at every frame,   A level that is not charged keeps rate and last while D < 2^w,  Model self-check, ``pol_part_tb``   passed, E17
               so a flow dropped at flow level every tick keeps its             and writes rate 0 and last = T once D >= 2^w                    uncharged
               subscriber's rate from decaying and starves its other flows
S2   serious   Window entries never expire, so after an idle wrap of 65,536     Window entries expire once every operation that could have      ``pol_part_tb`` expiry,             passed, E17, T25
               ticks, or after the MBIST zero sweep, an old window word         read the table before their write has merged, and the zero      ``nith_pol_tb`` mbist
               overrides what the sweeps wrote                                  sweep clears all of them
S3   serious   The interconnect test drives the BIST pins, so an open           Interconnect test with BIST enable low through collar           Faulty-SRAM MBIST test              passed, 57f4b40
               functional address pin goes unnoticed                            multiplexers on the functional pins of every port; March C-
                                                                                stays on the BIST pins
S4   serious   ``tick_floor`` ignores stamped descriptors waiting ahead of the  ``tick_floor`` also covers the oldest stamp ahead of the        ``nith_pol_tb`` backpressure        passed, T25
               queues, so the sweep clears a live rate                          queues when a partition's queue is empty
===  ========  ===============================================================  ==============================================================  ==================================  ========================

The statuses that rest on more than a bench are explained below.

- For R4, the block bench's MBIST test aborts runs by ``trst_n`` and by
  Test-Logic-Reset and checks the verdicts after every exit against zeroed
  tables. It passed on the RTL (T14) and on the final netlist (T15), and the
  MBIST simulation of both final netlists passed 18 of 18 macros in 6,106
  cycles (T15, again on T22 with the partition of E14, and on T25 with the
  partition of E17).
- For R6, the scan shift simulation of both final netlists passed on all 20
  chains with ``test_mode`` high (T15, with the partition of E7; T19 and
  T20, with the partition of E12; T22, with the partition of E14; T25, with
  the partition of E17). Both
  stages of the reset synchronizer are scan flops on a chain, so a zero
  shifted through them would have reset the chains had the bypass failed. No
  chain of T15 ends on a synchronizer's first stage.
- For R9, the spare-cell script finds a group within 120 um of every point
  at both levels (117.6 um in E12 and E14, 117.1 um in E17, 119.8 um in
  T19, T20 and T22, 117.5 um in T25),
  and no group spans more than 50 um since the spares are held fixed from
  the spare step on (in T15 ten of the top's 122 groups had spanned up to
  119.5 um). The same script failed T19 on its decap share (3.97% against
  4%), which R9 does not cover, and passes T20 (4.56%), T22 and T25 (4.60%).
- For R10, the floorplan check passed on the partition's final layout (E7),
  and the top's floorplan of run T13, on which T14 and T15 were built, passed
  its own checks with the counter memories' pins 513.72 and 514.96 um from the
  nearest partition pin cluster.
- For R11, idle power on both final netlists is 13.22% of full load against
  15% (T25, with the partition of E17; T22: 12.78%; T19 and T20: 12.80%),
  where T15's
  stock trees gave 18.54%. The trees are now built of buffers up to
  ``sg13g2_buf_8`` with ``sg13g2_buf_2`` latency chains, and the gated
  branches close with the PONs dark.
- For S3, the faulty-SRAM test (``tests/mbist/run.sh``) passed at commit
  57f4b40 among the own checks on E17 and T25 (and at c9b8e2e in release
  1.0's), on the RTL with the
  collars as changed in commits bce5193 and 8a5e9c4, every case including
  its negative control.

2. Counter memory orientation
=============================

Global route of the top overflowed in run T5 beside the counter memories,
which stood R270 at the spine's ends and left 654 um of the spine's width
beside each of them. The memories now lie across the spine's ends, memory 0
R0 and memory 1 MX, with their pins facing the spine's centre and six rows
between each memory and the core edge. The spine is 878.40 um wide, so the
partitions' pin clusters lie about 500 um from either memory and R10's case
does not arise. The change was reviewed in the same way, against the
requirements and the floorplan, and its findings are listed below.

===  ========  ===============================================================  =========================================================  =================================  ===============
ID   Severity  Failing case                                                     Fix                                                        Covered by                         Status
===  ========  ===============================================================  =========================================================  =================================  ===============
R12  moderate  The north and south ports stay in the spine's middle third,      North and south ports in the columns beside the memories   Pin positions of run T8            passed, T8, T15
               behind the memories, so their nets run 200 um between a memory
               and the die edge and their buffers are drawn over the macros
R13  minor     The memory clearance check measures only in x, so a memory       Box distance in both axes, failing under 100 um, and the   Floorplan script run with a strip  passed
               moved up against a pin cluster from below passes                 clearance always printed                                   of 138 rows (FLW-0637)
R14  moderate  The specification and this table still give the R270 floorplan   Sections 7.1 and 7.3 of the specification and R10 updated  This section                       passed
R15  minor     The floorplan script quotes a crossing count that no run record  Count recorded with the run that measured it               Run record of T6 to T10            passed
               holds, with a width of 664 um where T5's geometry gives 654 um
===  ========  ===============================================================  =========================================================  =================================  ===============

The reach of spare groups over the memories (115.3 um at the farthest point),
the pin edge of the memory under R0 and MX, and the Metal5 stripes over the
memories' supply pins were worked through and found sound.

