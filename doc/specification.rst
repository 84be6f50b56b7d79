.. ============================================================================
.. specification.rst
.. Architecture, floorplan, clocking and budgets
.. ============================================================================

=========================
Nith-POL specification
=========================

Nith-POL is the per-flow traffic isolator of a 16-port GPON OLT. It takes one
descriptor per frame from the GEM framer, updates an EWMA rate at three levels
(flow, subscriber, port/class), and returns a pass or drop verdict to the queue
manager in descriptor order. It is built in IHP SG13G2 at 120 MHz as one top
level, ``nith_pol``, around four copies of one hardened partition,
``pol_part``. The ports, packets, registers and ordering rules are given in the
interface datasheet, and this document gives the architecture behind them.

1. Levels and names
===================

The names below are used by the locked sign-off limits and do not change.

============================================  ===========================================
Item                                          Name
============================================  ===========================================
Top level, module and sign-off configuration  ``nith_pol``
Partition, module and sign-off configuration  ``pol_part``
Partition instances                           ``u_part0`` to ``u_part3``, partition k serves PON ports 4k to 4k+3
Core clock                                    ``clk``, 8.333 ns
Test clock                                    ``tck``, 50 ns, asynchronous to ``clk``
Core reset                                    ``rst_n``, active low
Test reset                                    ``trst_n``, active low
Modes                                         ``func``, ``scan``, ``mbist``
Forwarding window depth                       ``FWD_DEPTH``, 3 entries per level
============================================  ===========================================

The partition is instantiated without parameter overrides and needs no
knowledge of its own index. The partition of a descriptor is ``port[3:2]``.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

``clk`` enters at the north end of the spine and drives the top and the four
partitions. ``tck`` enters at the south end and drives the TAP alone. The two
clocks are asynchronous, and only the MBIST start bit, the TAP reset state and
the MBIST status cross between them (section 7.3).

==========  ==========  =============================================
Clock       Period      Use
==========  ==========  =============================================
``clk``     8.333 ns    Functional and MBIST operation
``clk``     40 ns       Scan shift (25 MHz)
``tck``     50 ns       TAP, in every mode
==========  ==========  =============================================

2.2 Modes
---------

The three modes have their own constraint files. ``func`` holds
``test_mode`` and ``scan_en`` at 0. ``mbist`` is timed like ``func``, because
the controller drives the macros at the full ``clk`` rate. ``scan`` holds
``test_mode`` at 1 and times the shift path at 40 ns.

2.3 Resets
----------

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer at the spine, whose output resets every ``clk`` register of the
top and of the partitions. In test mode the synchronizer passes ``rst_n``
straight through, so that a zero shifted through the chains never resets a
register (R6). ``trst_n`` resets the TAP asynchronously and is not
synchronized.

What each reset does alone is given in the interface datasheet (section 6).
The minimum lengths follow from what each reset must clear.

==========  ===========  ==================================================
Reset       Minimum      Reason
==========  ===========  ==================================================
``rst_n``   3 ``clk``    Clears the reset synchronizer at any phase of
                         ``rst_n`` against ``clk``, with one cycle above the
                         two synchronizer stages. Every register clears
                         asynchronously, and the crossings from ``tck`` are
                         levels that settle within two cycles after release.
``trst_n``  1 ``tck``    Holds Test-Logic-Reset for at least 50 ns, which is
                         six ``clk`` cycles, so the two-stage synchronizer of
                         the TAP reset state sees it and aborts MBIST.
==========  ===========  ==================================================

After the internal core reset ends, every table and counter memory is swept
to zero, and no port accepts a transfer until that sweep ends. The sweep writes
512 words in every macro, in parallel. ``desc_ready`` and ``cfg_in_ready`` rise
at the 514th rising edge of ``clk`` after the edge that ends the internal
reset, so the first word can transfer at the 515th.

2.4 Clock trees
---------------

The trees are built for idle power first. With the PONs dark, every clock
gate is closed, and only the free branches switch: the path from each clock
pin to its root gates, the registers that must see every edge, and the
buffers that match their latency to the gated registers. Those branches are
kept short, and their latency is matched with ``sg13g2_buf_2`` chains rather
than with the tree's own buffer, each chain cut or lengthened to the delay
that the tree builder planned for it. Tree buffers go up to
``sg13g2_buf_8``, with a stage at least every 100 um, and no buffer drives
more than eight loads. Every register must be clocked within 0.5 ns of the
level's mean at every corner, which is what the port budgets of section 9.7
count from.

The intended insertion delays at the typical corner, counted from each
level's own clock pin, are listed below.

=========  ==============================  ==========  ============================================
Level      Branch                          Latency     Reason
=========  ==============================  ==========  ============================================
Partition  Gated registers, mean           1.6 ns      root gate at the pin, then up to five levels
                                                       and a second gate for each enable
Partition  Free registers (intake, 14)     1.6 ns      matched to the gated mean, so that the
                                                       ``op_*`` handshake needs no margin
Partition  SRAM clock pins                 with the    each driven beside the nearest leaf buffer,
                                           registers   so that the read budget of section 9.1 holds
Top        Partition clock pins            earliest    each partition's own 1.6 ns follows the pin
Top        Spine registers, mean           partition   matched to the partitions' registers, since
                                           pin + 1.6   every partition port is registered
Top        Edge registers                  spine mean  moved up the spine's tree after it is built
                                                       when they come out late
Top        Counter memory clock pins       spine mean  each fed from the net up its branch nearest
                                           + 0.3 at    that lag, since the read path (clock to
                                           most        output 6.99 ns at the slow corner) and the
                                                       write data through the drop counters' adder
                                                       share a window of a few tenths of a ns
=========  ==============================  ==========  ============================================

The partition's figures were measured on its tree in run K5 with placement
parasitics (mean 1.62 ns, 1.38 to 1.90 ns), whose free branch takes 0.22 mW
at the typical corner with every gate closed, against 1.06 mW for the stock
tree (run K0). On the routed partition of run E8, sign-off put the mean at
2.415, 1.494 and 0.972 ns at the slow, typical and fast corners, with the
latest register 0.516 ns after the mean at the slow corner, over the limit.
The partition's ECO now cuts latency-chain stages above registers clocked
more than 0.40 ns after the mean, on the extraction: on the signed-off
partition of run E17 (release 1.1) sign-off put the mean at 2.651, 1.629
and 1.050 ns at the slow, typical and fast corners, with every register on
a port path within 0.496 ns of it (limit 0.5 ns) and a clock-pin slew of at
most 98 ps at the typical corner (limit 150 ps).

At the top, sign-off of run T25 (release 1.1) put the mean register
arrival at 3.790, 2.376 and 1.581 ns at the slow, typical and fast corners,
counted from the block's ``clk`` pin. In ``func`` the port registers stand
within 0.424 ns of the mean at the slow corner (limit 0.5 ns), and the
clock-pin slew is at most 102 ps at the typical corner. The slot registers
below the merge's clock gate are the earliest: a verdict queue's slot is
clocked 0.880 ns before the mean at the slow corner, which the scan mode's
1.2 ns allows, and the order queue's slots 0.96 ns before the west edge's
registers that feed them (read on T19, and not read again on T25; the ECO
rounds after the first leave the clocks as built). The ECO rounds met those
paths by resizing and buffering (T19: -0.237 ns); on T25 the block's worst
setup path, +0.0048 ns, lies elsewhere (a counter memory's read).

3. Partition pipeline
=====================

3.1 Schedule
------------

A partition issues at most one operation per frame of four cycles, and
``op_ready`` is high only in a cycle in which an operation can issue. Queueing
therefore happens in the top's distributor. The operation is registered at
the partition edge in the transfer cycle, and the pipeline runs from the next
cycle, c0, as listed below.

=========  =====================================================================
Cycle      Step
=========  =====================================================================
transfer   ``op_*`` transfer, operation registered at the partition edge
c0         Flow and port/class addresses to the SRAMs, flow index against the window
c1         SRAM read, data registered at the macro pins with no logic in between
c2         Subscriber index (newest window hit, else flow data) to the subscriber SRAM
c3         Subscriber read, registered at the pins
c4         Merge of all three entries with the forwarding window
c5, c6     EWMA units: multiply over two cycles, subtract, add L, compare
c7         Drop decision, writeback words, window update
c8         Result into the output queue; subscriber table written at the end of c8
c9         Flow and port/class tables written at the end of c9
=========  =====================================================================

The latency from the ``op_*`` transfer to ``verd_valid`` is 9 cycles when the
output queue is empty, against the limit of 11.

3.2 Loop and forwarding window
------------------------------

The operation of the next frame merges in its c4, which is this operation's
c8, so the loop from merge to window update (c4 to c7) must close within one
frame of four cycles. An operation issued one or two frames after a writeback
reads its SRAM word before that writeback lands, so the window must cover two
frames. The window holds the last ``FWD_DEPTH`` writeback words of each level,
each with its index and a valid bit. The newest valid entry with a matching
index replaces the SRAM word at the merge.

A window entry expires once every operation that could have read the table
before the entry's SRAM write has merged, and the zero sweep clears every
entry. This keeps an idle partition from holding old words that would later
override what the aging sweep or the zero sweep wrote to the table.

With entries expiring, at most two flow or port/class entries and one
subscriber entry are ever live, so a depth of 2 would serve the function. The
accepted range of ``FWD_DEPTH`` is 3 to 6, and 3 is used, as the value nearest
the planned 17,000 cells (18,389 cells at a depth of 4, 16,833 at 2). The
third entry of each level never hits, which costs about 780 cells a partition.

The flow index is compared with the window from c0, and the subscriber index
used at c2 comes from the newest hit. A flow-table write leaves the next frame
empty, because its window entry exists only from its c7. Without that gap, a
descriptor in the next frame would read the old subscriber index (R2).

3.3 Memory slots
----------------

Each SRAM has one read slot and one write slot in every frame, fixed by the
schedule above, and the aging sweep uses the two free slots.

=================  ==========  ===========  ===================
Table              Read        Write        Free
=================  ==========  ===========  ===================
Flow, port/class   c0          c9 (slot 1)  slots 2 and 3
Subscriber         c2          c8 (slot 0)  slots 1 and 3
=================  ==========  ===========  ===================

3.4 Aging sweep
---------------

The aging sweep keeps every last tick within the 16-bit wrap. In one frame
out of 16 it reads the next entry of each table in a free slot. Where
D = ``tick_floor`` - last is at least 2^w and the rate is not zero, it writes
rate 0 and last = ``tick_floor`` in a later free slot. No queued or later
stamp is older than ``tick_floor``, so the write changes no verdict (R1). The
sweep skips an entry that an operation has read and not yet written back.

A flow entry is visited every 1,024 x 16 x 4 = 65,536 cycles, which is 4,096
ticks at the shortest tick of 16 cycles. An entry whose rate has fully decayed
is therefore rewritten at most 2,048 + 4,096 ticks after its last update,
well inside the 65,536-tick wrap. The sweep raises the partition's busy term
only in its own frame, so the root clock gate stays closed in the other 15
(R11).

3.5 Tick floor
--------------

The top drives each partition's ``tick_floor`` with the oldest stamp of any
operation that it has accepted and not yet issued to that partition: the head
of the partition's queue, else the oldest stamped operation still ahead of
the queues (the west edge registers and the intake), else the current tick.
Operations ahead of the queues are included because they can belong to any
partition, and a descriptor stalled there behind a full queue would otherwise
meet an entry that the sweep aged on a later floor.

3.6 Zero sweep
--------------

After reset and on the MBIST exit, each partition writes zero to every word
of its four macros and clears the forwarding window. ``op_ready`` stays low
and ``bist_busy`` high until the sweep ends. While the sweep runs it is the
only access to the macros: the reads of operations, the aging reads and
writes and any pending writeback are left out, so that every word reads 0
when it ends (interface datasheet, section 5.4).

4. Top units
============

The top holds the west edge registers, the configuration decoder, the tick
timer, the intake and distributor, the in-order verdict merge, the drop-counter
unit, the east edge register, the reset synchronizer, the TAP and the MBIST
controller.

4.1 West edge and intake
------------------------

``desc_*`` and ``cfg_in_*`` pass a register stage at the block edge, and the
ready outputs come from registers. The stamp is taken with the word in its
transfer cycle. Descriptors and decoded table operations enter one in-order
intake, a descriptor ahead of a table operation accepted in the same cycle,
and the intake feeds the partition queues.

4.2 Distributor
---------------

The distributor holds one queue of 16 operations for each partition. The
descriptor stream arrives in order, so a full queue stops the stream for every
port. Section 9.3 derives the depth.

4.3 Verdict merge
-----------------

The merge keeps an order queue of partition numbers, one entry for each
accepted descriptor, sized for every descriptor that can be in flight. Each
partition returns its verdicts into a verdict queue of its own, and the merge
pops them in the order of the order queue into the east edge register.

4.4 Configuration decoder
-------------------------

The decoder takes one request at a time. It accepts the first word of a
request only when the response buffer has room for the whole response, so a
``cfg_out_ready`` held low stops configuration intake and never the
partitions or the verdicts (R5). Table operations are issued through the
partition queues in acceptance order and return through the partition's
``rsp_*`` port. Counter and divider operations are executed in the top.

4.5 Drop counters
-----------------

A drop increments counter {partition, subscriber} as its verdict leaves the
merge. Counter memory 0 holds partitions 0 and 1, and memory 1 partitions 2
and 3. Each is read on port A, registered at the pins, and written on port B
two cycles later. A read is compared with both increments in flight and takes
the newer sum, so drops one, two and three cycles apart all count (R8). A
counter read with clear goes through the same path.

5. Memories
===========

The block holds 18 macros, listed below. Each sits behind a wrapper that ties
the delay selects to 1 and the bit masks high, as the SRAM datasheets ask.

=========  ================================  =====  ==========================================
Level      Macro                             Count  Role
=========  ================================  =====  ==========================================
Partition  RM_IHPSG13_1P_512x64_c2_bm_bist   8      Flow table, two banks, bank = flow_id[9]
Partition  RM_IHPSG13_1P_256x64_c2_bm_bist   4      Subscriber table
Partition  RM_IHPSG13_1P_64x64_c2_bm_bist    4      Port/class table, words 32 to 63 unused
Top        RM_IHPSG13_2P_512x32_c2_bm_bist   2      Drop counters
=========  ================================  =====  ==========================================

All signal pins of these macros lie on one long edge. The two ports of a
counter memory have no conflict logic of their own, so the counter unit never
reads and writes one address in the same cycle without forwarding.

6. Test
=======

6.1 Scan
--------

Full scan covers every flip-flop. Chains 0 to 15 lie in the partitions (4k to
4k+3 in ``u_partk``), chains 16 to 18 hold the top's ``clk`` registers and
chain 19 its ``tck`` registers. No chain ends on the first stage of a
synchronizer. The scan ports are declared in the RTL with their outputs tied
low until insertion, so that the partition's abstract and its RTL agree.

6.2 Clock gating
----------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper,
with ``test_mode`` forcing them open. Each partition has a root gate next to
its clock pin, enabled by a registered busy term (operation pending or in
flight, a sweep frame, MBIST), with the ``op_*`` handshake on the free clock.
Registers below the root gate load only with a valid stage, which lets
synthesis add a gate for each enable. The top gates the distributor, the
merge and the counter unit the same way.

6.3 MBIST
---------

MBIST is started and read through the TAP. The controller runs in the ``clk``
domain and drives all 18 macros in lockstep through a collar at each macro
port. A collar makes the data background and compares the read data.

Each macro first gets an interconnect test on its functional address and data
pins, with BIST enable low and the collar multiplexer driving the functional
inputs. A fault on a functional pin is therefore found, which a test through
the BIST pins would miss. The test follows the three steps of *Embedded memory
test algorithms*, section 3.1: data pins held at 0 and 1 (stuck pins), a
walking one on the data pins (bridged pins), and unique words at address 0
and at each address with one bit set (address pins). It names the first
failing pin. Both ports of a counter memory are tested. Each macro then gets
March C- through its BIST pins on a checkerboard background, and the first
failing address is recorded.

The controller starts on a synchronized edge of the TAP's start bit, never on
its level. It stops intake, waits until the queues, pipelines and merge are
empty, pauses the aging sweep, and leaves one idle cycle before and after
every change of BIST enable, as the SRAM datasheets require. On any exit it
runs the zero sweep of every table and counter with the ports not ready (R4).

7. Floorplan
============

7.1 Block
---------

The block is a rectangle with the four partitions in two columns beside a
north-south spine. Descriptors and configuration enter on the west edge, and
verdicts leave on the east edge. The north-west copy is placed R0, the
south-west MX, the north-east MY and the south-east R180, so that every
partition's pins face the spine and cluster near the corner next to the
channel between the north and south copies. The channel is 40 um wide and
carries the west-edge ports to the spine and the verdicts to the east edge,
with a register stage at each block edge (R10).

The spine holds the distributor, merge and configuration logic at its centre
beside the partition pin clusters, and the two counter memories across its
north and south ends, memory 0 placed R0 and memory 1 MX, so that their pins
face the spine's centre. Six rows lie between each memory and the core edge,
and the spine's logic lies in front of it, so spare cells reach every point
over the memories. The memories first stood R270 at the spine's ends, which
left only 654 um of the spine's width beside each of them and overflowed
global route there (run T5). The top's clock, reset and test ports lie on the
north and south edges in the columns beside the memories.

7.2 Partition
-------------

A partition is a 1.5:1 rectangle. Its four macros are stacked against the
outer edge with their pin edges facing logic bands. Flow bank 0 (R0) and flow
bank 1 (MX) face each other across the flow band, and the subscriber macro
(R0) and port/class macro (MX) face each other across their band. Flow bank 1
and the subscriber macro sit back to back with a strip of rows between them,
and a strip of rows also lies behind flow bank 0, so spare cells reach every
point over the macros (R9). Intake, decision, verdict and output logic lie
between the macros and the pin edge.

The macros block Metal1 to Metal4, so every bus of a band leaves it east on
Metal3 and Metal5 within the band's height. Each band therefore holds only the
collars of its two macros, and the strips are 15 um wide, which leaves each
band 161 um. Bands of 117 um failed detailed routing at their east ends (run
R1). Macros turned upright, with their buses leaving over the macros on
Metal5, were tried and dropped, because global routing found no Metal5
capacity over them (run F2).

Utilization is standard-cell area (decap and spares included, fill excluded)
over the core area less macros and their halos. The partition is sized for
52%.

7.3 Outline
-----------

The outline below gives 52% utilization at the cell area of the routed
partition. The first outline (1359.36 x 906.24 um, from the first synthesis)
was too small once the clock tree, hold buffers, decap and spare groups were
in, so the partition was sized again from the cell area after the clock tree
(run F2), with 2% for routing repair and 6.5% for decap and spares, and the
top follows from it. The spine is sized from the top's synthesized cell area
at 50% plus the two counter memories and their halos, which gives 878.40 um
(run T6). While the memories stood R270 it gave 873.60 um.

=========================  ======================  ==================
Item                       Size (um)               Area (mm2)
=========================  ======================  ==================
Partition die              1459.20 x 974.28        1.422
Partition core             1439.04 x 952.56        1.371
Spine width                878.40
Channel                    39.48
Block die                  3816.96 x 2008.56       7.667
=========================  ======================  ==================

In the partition the four macros lie flush with the west core edge, flow bank
0 at the north, and all 291 signal pins lie on the east edge within 220 um of
the south-east corner. The block is 2 x 1459.20 + 878.40 + 2 x 10.08 um wide
and 2 x 974.28 + 39.84 + 2 x 10.08 um tall. Each row of partition copies then
moves into the channel, to the first Metal3 track of the top that its pins
land on (0.12 um for the south row and 0.24 um for the north one), which
leaves 39.48 um between them (run T13).

7.4 Routing layers
------------------

Partitions route signals on Metal1 to Metal5 and have their power grid on
Metal5 and TopMetal1, with supply pins on TopMetal1. The top routes signals on
Metal1 to Metal5 as well, and adds TopMetal2 for its grid.

8. Power
========

The partition's grid is on Metal5 and TopMetal1. The top adds TopMetal2
straps, which cross the partitions and land on their TopMetal1 pins, and its
own TopMetal1 in the spine. VDD and VSS each enter at six TopMetal2 taps,
three on the north edge and three on the south edge, and these are the top's
power sources. TopMetal2 runs east-west, so the current from the taps reaches
the inner straps through the spine's TopMetal1, which is sized for it.

Static drop scales with current, so the limit of 2% at 1.25 times full-load
power is 2% / 1.25 = 1.6% at full load. It is shared as 1.0% for the top and
0.6% for the partition, because the drops of the two levels add. Strap
current density is held to the technology LEF's DC limit at 1.25 times full
load. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
side for over 50 um (TM2.bR).

As built, the drops leave most of their shares unused. The top of run T25
drops 0.428% at 1.25 times full load against its 1.25%, with its most loaded
segment (Metal1) at 0.20 of the DC limit, and the partition of run E17 drops
0.081% against its 0.75%, at 0.11 of the limit. Each of the six taps of a
rail carries 11.35 to 13.76 mA of its 75.5 mA at full load (T25). Idle
standard-cell power of both final netlists is 13.22% of full load (limit 15%,
T25 with E17), with the clock trees built as section 2.4 describes.

9. Budgets
==========

9.1 SRAM read
-------------

The SRAM clock-to-output is 6.48 ns at the slow corner, 6.80 ns with 5% OCV.
With 0.25 ns of setup uncertainty and about 0.25 ns of scan-flop setup, about
1.0 ns of the 8.333 ns period is left for wire and clock skew. Read data is
therefore registered at the macro pins with no logic in between. The SRAM
input hold time is about 0.9 to 1.1 ns at the slow corner, so every SRAM
input needs delay cells.

9.2 Throughput and full load
----------------------------

The full load is 16 ports at minimum-size frames in both directions. A
64-byte Ethernet frame with its 5-byte GEM header is 552 bits, so a port
carries 2.488 Gb/s / 552 = 4.51 M/s downstream and 1.244 Gb/s / 552 =
2.25 M/s upstream, and the 16 ports 108 M/s. Each partition issues one
operation per four cycles, 30 M/s, and the four partitions in strict rotation
120 M/s, one descriptor per cycle.

9.3 Queue depths
----------------

Descriptors arrive on one in-order stream, so a full partition queue stops
every port. With 16 ports in random order, the queue model
``model/distributor_queue.py`` (400,000 cycles, seed 1) carries the rates
below, saturated and at the full load of 108 M/s offered.

=============  ==============  ==============  =====================
Queue depth    Saturated       At 108 M/s      Backlog at the end
=============  ==============  ==============  =====================
4              96.1 M/s        96.1 M/s        39,957 descriptors
8              106.2 M/s       106.2 M/s       6,107 descriptors
16             112.5 M/s       108.1 M/s       0
=============  ==============  ==============  =====================

Only a depth of 16 carries the full load without a growing backlog, so each
partition queue holds 16 operations.

The order queue holds one entry for every descriptor that can be in flight:
64 in the partition queues, up to 3 in each partition's pipeline and output
queue, the merge's verdict queues and the east register. It has 128 entries.

9.4 Latency
-----------

The partition's latency from ``op_*`` to ``verd_valid`` is 9 cycles of the
11 allowed. The two chained SRAM reads (flow, then subscriber) fix it.

9.5 Cell counts
---------------

The plan estimated 17,000 cells a partition and 12,000 for the top, before
the deeper queues. The first syntheses and placements measured the counts
below, which replace the estimates. The top's queues (4 x 16 operations of
56 bits, the order queue and the verdict queues) hold most of its 7,729
flip-flops.

==========  ======================  ===================  ====================
Level       Synthesized             Placed or later      Run
==========  ======================  ===================  ====================
Partition   19,192 (17,939 logic)   23,653 after CTS     P2 and partition CTS
Top         26,851 (25,195 logic)   32,192 placed        T1
Block       103,619 synthesized     126,804 estimated    four partitions + top
==========  ======================  ===================  ====================

The block is therefore about 127,000 placed cells against the 80,000 of the
first estimate. Most of the difference lies in the top, whose queues were
deepened for finding R3, and in the repair and hold buffers that placement and
the clock tree add.

9.6 Drop and MBIST
------------------

The IR drop shares are derived in section 8. MBIST runs in lockstep over the
largest macro. March C- takes 10 operations a word, 5,120 operations for 512
words, and the interconnect test takes 2 x (2 + 64 + 10) accesses a port. The
run, with drain and zero sweep, took 6,105 cycles in the block bench (run
``mbist``, sign-off of run T14, again in T25's) and 6,106 on the final
netlists (runs T15, T22 with E14, and T25 with E17), against the limit of 50,000.

9.7 Partition port budgets
--------------------------

A partition port's budget counts from the mean clock arrival at the
partition's registers, and the share outside the partition is given in the
table below for the functional and MBIST modes. Scan mode keeps the same
shares of its 40 ns clock.

==============================  ================  ==============================
Ports                           Outside (ns)      Inside the partition
==============================  ================  ==============================
Registered inputs and outputs   5.00 (60%)        wire and one register
``rst_n``                       3.35 (40%)        fanout to every register
``verd_ready``, ``rsp_ready``   3.33 (40%)        output queue's clock-gate enable
==============================  ================  ==============================

The two ready inputs reach the output queue's clock-gate enable, whose clock
arrives about 0.7 ns ahead of the registers' mean because the gate drives a
subtree of its own. In the block they leave the merge's verdict-queue
registers, and ``rsp_ready`` is tied high. The flat timing of run T15 put
``verd_ready`` at the partition pins 0.93 ns after that register's clock,
well inside the 3.33 ns.

10. Measured figures
====================

Figures measured on the design are kept in the README's table of targets,
each with the run that made it.
