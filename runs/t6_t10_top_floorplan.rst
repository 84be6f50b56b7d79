.. ============================================================================
.. t6_t10_top_floorplan.rst
.. Top runs T6 to T10: counter memories across the spine's ends
.. ============================================================================

====================================================
T6 to T10: counter memories across the spine's ends
====================================================

All five ran on 4 threads with the partition views of run E4, from the
floorplan on (T9 and T10 from global route on, on T8's clock tree). T11, a
trial of global route alone with E7's views, is described at the end.

Cause
=====

Run T5's global route overflowed by 224,094 tracks. Its clock-tree database
was read again for this record: 4,591 nets have a bounding box across the
line y = 600 um, where the south counter memory, turned R270, stood 685 um
tall in the middle of the spine and left 654 um of the spine's width to the
logic. The memory's obstruction covers Metal1 to Metal4, so the vertical
layers had no tracks over it, and the logic south of the spine's centre was
split into two strips of about 330 um. Global route wirelength was 9.53 m
for 6.29 m of bounding boxes, and the distributor queues alone held 1.81 m
of them.

Fix
===

The counter memories now lie across the spine's ends, memory 0 R0 and memory
1 MX, with their pins facing the spine's centre. Six rows lie between each
memory and the core edge for spare groups. The memories' upright Metal4
supply pins are crossed by Metal5 stripes, as in the partition, and the
spine's TopMetal1 straps cross the stripes. The spine grows by 4.80 um to
878.40 um, since its width now counts a halo all round each memory.

T7 tried the same floorplan with the spine at 42% (1012.80 um) to see
whether the width decided the route. It did not:

=============================  ==========  ==========  ==========
Item                           T5          T6          T7
=============================  ==========  ==========  ==========
Spine width (um)               873.60      878.40      1012.80
Setup WNS after CTS (ns)       -5.085      -2.750      -2.696
Failing setup endpoints        1,623       436         504
Global route wirelength (m)    9.53        4.40        4.51
Tracks used                    65.6%       29.3%       26.2%
Overflow after 10 iterations   224,094     5           1
=============================  ==========  ==========  ==========

T6's floorplan was kept. Its first attempt, and T7's, stopped in spare-group
placement, which the top now runs as the partition does: in full rows the
legalizer moved the spare cells instead of their neighbours, and one group
spread over 126.7 um (FLW-0611). With SPARE_HOLD the spares take legal sites
clear of fixed cells and are held while their neighbours move; the widest
group is then 39.8 um.

The five remaining overflows of T6 lay in the strip of rows behind the south
memory, where global placement had put part of the merge's order queue.
The spine's placement region now leaves both strips out (T8), which left one
overflowed track in front of the south memory. The flow's incremental steps
after global route stop on any overflow (GRT-0116). Metal3's adjustment of
0.15 in place of 0.20 (T9) moved the track to the memory's pin edge; forty
extra iterations in place of ten (T10) removed it, in seconds each:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          389746        181514           46.57%             0 /  0 /  0
    Metal3          490133        223087           45.52%             1 /  0 /  1
    Total          1911735        549756           28.76%             1 /  0 /  1      (T9)
    Total          1911735        545790           28.55%             0 /  0 /  0      (T10)

Figures of T10
==============

========================================  ============
Item                                      T10
========================================  ============
Cells after placement                     34,979
Spine utilization after placement         54.3%
Spare groups, reach, widest group         124, 118.3 um, 39.8 um
Setup WNS after CTS (ns)                  -2.775
Setup WNS at global route (ns)            -2.394
Setup TNS at global route (ns)            -813.5
Hold WNS at global route (ns)             -0.332 (44 endpoints)
Overflow                                  0
========================================  ============

The top's timing is not closed. The tree builder still pads the registers
to about 3.7 ns behind the clock port, so every input port needs about 3.4
ns of hold delay (974 hold buffers in T6) and the output ports lose that
time from their budget (``cfg_out_data`` at -1.21 ns before repair).

Detailed route of T10
=====================

T10's detailed route ran on 4 threads with decap inserted before it. It
did not finish in this pass:

=========  ==========  ============
Iteration  Violations  Elapsed
=========  ==========  ============
0          43,557      22.9 min
1          24,678      24.4 min
2          22,946      23.2 min
3          8,327       42.7 min
4          6,688       42.4 min
=========  ==========  ============

After the fifth iteration (index 4) the violations were mostly on Metal2,
the layer that reaches the cells' pins, while Metal4 and Metal5 carried
little of the wiring:

::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4 Metal5
    Metal Spacing        6      0   1685      0    286      0     96     20
    Short                0      0   2854      1    707      0    821    204
    Total wire length on LAYER Metal2 = 1152714 um.
    Total wire length on LAYER Metal3 = 1395201 um.
    Total wire length on LAYER Metal4 = 569445 um.
    Total wire length on LAYER Metal5 = 413560 um.

Single workers held the third and fourth iterations for about ten minutes
each, so the violations gather in a few places, and the router's own report
of where they lie had not been written when the pass ended. Global route
used 46% of Metal2 and 15% of Metal4 and Metal5, so a larger Metal2
adjustment than 0.40, which moves long routes up, is the first candidate,
to be judged at global route. The input ports' hold buffers (989 after the
tree) stand in the channels' seven rows with the port registers and are the
first place to look.

T11 tried that at global route only, on T8's clock tree, with the
adjustments that served a large flat IHP block (Metal2 0.65, Metal3 0.50,
Metal4 and Metal5 0.15). It moved wiring up, but global route kept 1,141
overflowed tracks after 40 extra iterations and stopped (GRT-0116), so the
adjustments were not taken:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          217153        117926           54.31%             1 /  2 / 92
    Metal3          277544        165924           59.78%             3 /  1 / 143
    Metal4          534798        169295           31.66%             1 /  4 / 404
    Metal5          491629        145389           29.57%             8 /  1 / 502
    Total          1521124        598534           39.35%            13 /  8 / 1141

