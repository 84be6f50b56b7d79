.. ============================================================================
.. interface.rst
.. Ports, packets, registers and ordering rules
.. ============================================================================

=============================
Nith-POL interface datasheet
=============================

Nith-POL judges every frame descriptor of a 16-port GPON OLT against the
shares of its flow, its subscriber and its port/class, and returns a pass or
drop verdict for each descriptor in descriptor order. This document gives
everything that can be seen at the block's ports and registers. The
architecture, pipeline and floorplan are in the specification.

1. Ports
========

1.1 Block ports
---------------

Every stream is valid/ready. A word transfers in a cycle in which valid and
ready are both high at the rising edge of ``clk``. A source never withdraws
or changes a word that it offers until the word transfers. The ports of the
top level ``nith_pol`` are listed below.

=====================  =====  ======  ===========================================
Port                   Dir    Width   Description
=====================  =====  ======  ===========================================
``clk``                in     1       Core clock, 120 MHz
``rst_n``              in     1       Core reset, active low, asynchronous assertion
``desc_valid``         in     1       Descriptor offered
``desc_ready``         out    1       Descriptor accepted when high with valid
``desc_data``          in     40      Descriptor, section 2.1
``verd_valid``         out    1       Verdict offered
``verd_ready``         in     1       Verdict taken when high with valid
``verd_data``          out    32      Verdict, section 2.2
``cfg_in_valid``       in     1       Configuration request word offered
``cfg_in_ready``       out    1       Request word accepted when high with valid
``cfg_in_data``        in     32      Request word, section 3
``cfg_in_last``        in     1       Last word of a request packet
``cfg_out_valid``      out    1       Response word offered
``cfg_out_ready``      in     1       Response word taken when high with valid
``cfg_out_data``       out    32      Response word, section 3
``cfg_out_last``       out    1       Last word of a response packet
``tck``                in     1       Test clock, at most 20 MHz, asynchronous to ``clk``
``tms``                in     1       Test mode select
``tdi``                in     1       Test data in
``tdo``                out    1       Test data out, changes on the falling edge of ``tck``
``trst_n``             in     1       Test reset, active low, asynchronous
``scan_en``            in     1       Scan shift enable, low in operation
``test_mode``          in     1       Test mode, low in operation
``scan_in``            in     20      Scan chain inputs
``scan_out``           out    20      Scan chain outputs
=====================  =====  ======  ===========================================

Descriptors and configuration enter on the west edge, verdicts leave on the
east edge. ``scan_en`` and ``test_mode`` must be held low in functional
operation and in MBIST.

1.2 Partition ports
-------------------

The block holds four copies of the partition ``pol_part``, ``u_part0`` to
``u_part3``. Partition k serves PON ports 4k to 4k+3. Its ports are given
here because the partition is verified and signed off on its own.

=====================  =====  ======  ===========================================
Port                   Dir    Width   Description
=====================  =====  ======  ===========================================
``clk``                in     1       Core clock
``rst_n``              in     1       Reset from the top's synchronizer
``op_valid``           in     1       Operation offered
``op_ready``           out    1       High only in a cycle in which an operation can issue
``op_data``            in     56      Operation, section 5.1
``verd_valid``         out    1       Partition verdict offered
``verd_ready``         in     1       Partition verdict taken
``verd_data``          out    40      Verdict with subscriber index, section 5.2
``rsp_valid``          out    1       Table response offered
``rsp_ready``          in     1       Table response taken
``rsp_data``           out    64      Entry read, or zero for a write acknowledgement
``tick_floor``         in     16      Oldest stamp that can still issue here, section 5.3
``bist_cmd``           in     32      MBIST broadcast command
``bist_status``        out    64      MBIST result of the four macros, 16 bits each
``bist_busy``          out    1       Zero sweep running or operations in flight
``scan_en``            in     1       Scan shift enable
``test_mode``          in     1       Test mode
``scan_in``            in     4       Scan chain inputs
``scan_out``           out    4       Scan chain outputs
=====================  =====  ======  ===========================================

2. Descriptors and verdicts
===========================

2.1 Descriptor
--------------

The descriptor word at ``desc_data`` has the fields below.

=========  =========  ==============================================
Bits       Field      Meaning
=========  =========  ==============================================
[11:0]     flow_id    Flow. Bits [9:0] select the flow entry
[15:12]    port       PON port 0 to 15. Bits [3:2] select the partition
[18:16]    class      Traffic class 0 to 7
[34:19]    length     Frame length in bytes, 0 to 65,535
[39:35]    unused     Ignored
=========  =========  ==============================================

Bits [11:10] of the flow ID are carried to the verdict and are not used
for lookup, so flows that differ only there share one flow entry.

2.2 Verdict
-----------

One verdict is returned for every accepted descriptor, in the order in which
the descriptors were accepted. The verdict word at ``verd_data`` has the
fields below.

=========  =========  ==============================================
Bits       Field      Meaning
=========  =========  ==============================================
[11:0]     flow_id    Flow ID of the descriptor
[12]       drop       1 when the frame is dropped
[14:13]    level      0 pass, 1 flow, 2 subscriber, 3 port/class
[30:15]    length     Length of the descriptor
[31]       zero       Always 0
=========  =========  ==============================================

3. Configuration
================

3.1 Request packets
-------------------

A request is a packet of one header word followed by zero, one or two data
words. ``cfg_in_last`` marks the last word. The header has the fields below.
Bits not named are ignored.

=========  ===========  ==============================================
Bits       Field        Meaning
=========  ===========  ==============================================
[31:28]    opcode       Operation, table below
[23:22]    partition    Partition of a table or counter operation
[21:20]    table        0 flow, 1 subscriber, 2 port/class
[16]       clear        Counter read clears the counter
[9:0]      index        Entry index, or subscriber index in [7:0]
=========  ===========  ==============================================

The operations are listed below.

======  ================  =====  ===============================================
Code    Operation         Words  Data words
======  ================  =====  ===============================================
0x1     Table write       2      share [13:0], weight [17:14], subscriber [25:18]
0x2     Table read        1      none
0x3     Counter read      1      none
0x4     Divider write     2      divider [15:0]
0x5     Divider read      1      none
======  ================  =====  ===============================================

Bits of a data word that are not named above are ignored (table write
[31:26], divider write [31:16]).

Entry indexes are flow 0 to 1,023, subscriber 0 to 255 and port/class 0 to
31, where the port/class index is {port[1:0], class}. A table write stores
the share, the weight and, for the flow table, the subscriber index. It
clears the rate and sets the last tick to the write's stamp. The subscriber
field of a write to the other tables is ignored and stored as 0.

A request is malformed when its opcode is not listed, its word count differs
from the table, its table field is 3, its index lies beyond the table, or a
divider write gives a value below 15. A malformed request changes nothing
and gets an error response. The table field and index bits [9:8] are checked
only in table operations. Counter and divider operations ignore them, so a
counter read of index 0x105 reads counter 5.

3.2 Response packets
--------------------

Every request gets exactly one response packet, and responses leave in
request order. The response header repeats the request header's opcode and
bits [23:0], with bit 27 set for an error.

=========  ===========  ==============================================
Bits       Field        Meaning
=========  ===========  ==============================================
[31:28]    opcode       Opcode of the request
[27]       error        1 for a malformed request
[26:24]    zero         Always 0
[23:0]     request      Bits [23:0] of the request header
=========  ===========  ==============================================

Data words follow the header as listed below. An error response has no data
words.

================  ================================================================
Operation         Response data words
================  ================================================================
Table write       none
Table read        entry [31:0], then entry [63:32]
Counter read      counter value before any clear
Divider write     none
Divider read      {tick [15:0], divider [15:0]}, then {16'b0, prescaler [15:0]}
================  ================================================================

The decoder accepts the first word of a request only when the space for its
response is free, so a ``cfg_out_ready`` held low stops configuration intake
and nothing else. A request's words may be accepted with gaps, and
``cfg_in_ready`` may fall between them.

3.3 Table entries
-----------------

Each entry is one 64-bit word with the fields below. Subscriber and
port/class entries hold 0 in bits [63:56].

=========  ===========  ==============================================
Bits       Field        Meaning
=========  ===========  ==============================================
[21:0]     rate         EWMA rate in bytes, saturating at 2^22 - 1
[35:22]    share        Share in units of 256 bytes
[39:36]    weight       EWMA weight w, values above 11 act as 11
[55:40]    last         Tick of the last update
[63:56]    subscriber   Subscriber index, flow table only
=========  ===========  ==============================================

4. Function
===========

4.1 Tick timer and stamps
-------------------------

The tick timer has a 16-bit prescaler and a 16-bit tick count. In every cycle
out of reset, the prescaler returns to 0 and the tick count increments
(modulo 65,536) when the prescaler equals the divider, and otherwise the
prescaler increments. After reset the divider is 119 (1 us ticks at
120 MHz), and the prescaler and tick count are 0 in the first cycle after
the internal reset ends (section 6.1).

A descriptor's stamp is the tick count in the cycle in which it transfers at
``desc_*``. A table operation's stamp is the tick count in the cycle in which
the last word of its request transfers. A divider write whose last word
transfers in cycle t loads the new divider and clears the prescaler for
cycle t+2, and leaves the tick count unchanged. A divider read whose last
word transfers in cycle t returns the tick count, divider and prescaler of
cycle t+1.

4.2 Rate test
-------------

A descriptor of length L and stamp T is judged at three levels, in the order
flow, subscriber, port/class. The flow entry is selected by flow_id[9:0] in
the partition of the descriptor's port, the subscriber entry by the
subscriber index held in that flow entry, and the port/class entry by
{port[1:0], class}. At each level, with w the entry's weight limited to 11:

* the elapsed time is D = (T - last) mod 65,536;
* the decayed rate is R' = 0 when D >= 2^w, and R' = R - ((R * D) >> w)
  otherwise;
* the level's test is true when share is 0 or R' + L > 256 * share.

The frame drops at the first level whose test is true, and that level is
reported. When no test is true the frame passes with level 0.

4.3 Charging and writeback
--------------------------

A level is charged when the frame passed, or when it dropped at that level
or at a later one in the order above. A flow-level drop therefore charges
the flow alone. Each level then stores:

=====================================  ====================  ===========
Case                                   rate                  last
=====================================  ====================  ===========
Charged                                min(R' + L, 2^22-1)   T
Not charged, D >= 2^w                  0                     T
Not charged, D < 2^w                   R (unchanged)         unchanged
=====================================  ====================  ===========

A level that is not charged keeps its entry while its rate has not fully
decayed, so a stream of drops at an earlier level does not restart the
level's decay at every frame.

4.4 Drop counters
-----------------

Each subscriber of each partition has a 32-bit drop counter, selected by
{partition, subscriber index of the flow}. A drop verdict at any level
increments it, saturating at 2^32 - 1. A counter read returns the count, and
with the clear bit set it returns the count and sets the counter to 0.

4.5 Aging
---------

Each partition visits its table entries in the background and replaces an
entry whose rate has fully decayed by one with rate 0 and a later last tick.
This keeps every last tick within the 16-bit wrap and changes no verdict, as
long as no descriptor waits more than 32,768 ticks between its acceptance and
its verdict. Only ``verd_ready`` held low for that long can cause such a
wait. The aging can be seen only by a table read (section 7.2).

5. Partition operation
======================

5.1 Operation word
------------------

The top sends descriptors and table operations to the partition as one
56-bit word. Bits [55:54] give the kind (0 descriptor, 1 table write,
2 table read) and bits [53:38] the stamp. The payload in bits [37:0] is laid
out as below.

==========  ================  =====================================
Bits        Descriptor        Table operation
==========  ================  =====================================
[37:26]     flow_id           [37:36] table, [35:26] index
[25:24]     port[1:0]         [25:12] share
[23:21]     class             [11:8] weight
[20:5]      length            [7:0] subscriber
[4:0]       zero
==========  ================  =====================================

5.2 Partition results
---------------------

A descriptor gives one word at ``verd_data``: the verdict of section 2.2 in
bits [31:0] and the flow's subscriber index in bits [39:32]. A table read
gives the entry at ``rsp_data``, and a table write gives a zero word there.
Results leave in issue order.

The partition raises ``op_ready`` in at most one cycle of every four, only
when its output queue has room for every operation in flight plus one, and
never in the four cycles after a flow-table write transfers. The latency
from an ``op_*`` transfer to ``verd_valid`` or ``rsp_valid``, with the output
ready, is at most 11 cycles.

5.3 Tick floor
--------------

``tick_floor`` must never be later than the stamp of any operation that has
not yet transferred to the partition, counted modulo 65,536 within half the
tick range. The top drives it with the oldest stamp of any operation that it
has accepted and not yet issued to the partition, or with the current tick
count when there is none. The partition's aging compares the last tick of an
entry with ``tick_floor`` only.

5.4 MBIST command
-----------------

``bist_cmd`` is the MBIST controller's broadcast command, registered at the
partition edge. Its fields are listed below.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
[0]       hold        No operation issues and the aging pauses
[1]       sweep       A one-cycle pulse starts the zero sweep
[2]       own         The collars drive the macros' functional pins
[3]       bist_en     BIST enable of every macro
[4]       clear       Clears every macro result
[5]       access      An access in this cycle
[6]       write       The access writes, else it reads and compares
[7]       port_b      The access is for port B (two-port macros only)
[9:8]     pattern     0 solid, 1 walking one, 2 unique word, 3 checkerboard
[10]      value       Inverts the background
[16:11]   index       Bit index of the walking one or the unique word
[25:17]   address     Word address
[31:26]   zero        Always 0
========  ==========  ============================================================

The background word of a command has bit i equal to (pattern is 1 or 2 and
i = index) XOR (pattern is 3 and i is even) XOR value. A write access stores
the background word at the address, and a read access compares the word read
with the background word of its own command. A macro takes part in an access
only when the address lies within its depth. An access in cycle x at the
partition port reaches the macro pins in cycle x+2, on the functional pins
when own is set and on the BIST pins when bist_en is set, and its read data
is compared in cycle x+4. A write access must not follow a read access by
exactly two cycles. Commands other than hold and sweep are given only while
hold is high and no operation is in flight.

The first mismatch after a clear is kept in the macro's result, which
``bist_status`` gives as 16 bits a macro (flow bank 0 in [15:0], flow bank 1,
subscriber, port/class in [63:48]) with the fields of section 8.2. The kind
and location follow from the pattern of the failing read.

=========  ===============  ==============================================
Pattern    Kind             Location
=========  ===============  ==============================================
solid      1, data pin      Lowest mismatching bit
walking    1, data pin      index
unique     2, address pin   index, except index 9, which gives kind 3 and location 0
checker    3, memory cell   address
=========  ===============  ==============================================

``bist_busy`` is high while the zero sweep runs or any operation is in
flight, and rises within two cycles of a sweep pulse at the partition port.
An operation keeps ``bist_busy`` high from its ``op_*`` transfer until one
cycle after its result has transferred and its table writes are done. The
sweep writes one word of every macro in each of 512 cycles, and with nothing
in flight ``bist_busy`` falls at most 516 cycles after the pulse.

A sweep pulse may come while operations are in flight. The sweep starts in
the second cycle after the pulse and, while it runs, is the only access to
the macros. An operation that is in flight at the pulse, or that transfers
in the cycle of the pulse or the next one, still returns its result in
order, but what that result holds is free, and its table writes are not
made. No operation transfers while the sweep runs. Once ``bist_busy`` falls,
every word of the four macros reads 0 and the forwarding window is clear.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` resets every register on ``clk`` asynchronously. Its release is
synchronized, so the internal reset ends on the second rising edge of
``clk`` at which ``rst_n`` is high. The minimum assertion is 3 cycles of
``clk``. A reset alone:

* discards every accepted descriptor and request that has no verdict or
  response yet, and any partly received request;
* returns the divider to 119 and the tick count and prescaler to 0;
* zeroes every table entry and every drop counter in a sweep of 520 cycles
  or less after the internal reset ends;
* aborts a running MBIST, which restarts only on a new rising edge of the
  start bit written through the TAP after the reset ends;
* clears the MBIST status (busy, done, pass and every macro result);
* leaves the TAP and its registers as they are.

``desc_ready``, ``cfg_in_ready``, ``verd_valid`` and ``cfg_out_valid`` are low
while ``rst_n`` is low and until the zero sweep ends.

6.2 Test reset
--------------

``trst_n`` resets the TAP asynchronously to Test-Logic-Reset. Its minimum
assertion is one ``tck`` period (50 ns). Test-Logic-Reset, whether reached
by ``trst_n`` or by ``tms``, selects IDCODE and clears the MBIST start bit. A
test reset alone, or the Test-Logic-Reset state reached by ``tms``, aborts a
running MBIST (section 8.3) and changes nothing else.

6.3 Both resets
---------------

With both resets asserted, each acts as above. Neither depends on the other
being released first.

7. Ordering and conflicts
=========================

7.1 Operations on one entry
---------------------------

Descriptors and table operations are ordered by the cycle in which they were
accepted, and a descriptor accepted in the same cycle as the last word of a
table request goes first. Every operation sees the effect of all operations
before it in that order and none after it. A table write replaces the entry
that earlier descriptors updated, and later descriptors are judged against
the written entry. Two writes to one entry leave the later one.

7.2 Aging against reads
-----------------------

A table read returns the entry as left by the operations before it, with one
freedom: where the aging has visited an entry whose rate had fully decayed
by the read's stamp, the read shows rate 0 and a last tick no later than the
read's stamp. Both forms give the same verdicts.

7.3 Counter reads against drops
-------------------------------

A counter read counts every drop of its subscriber whose verdict
transferred before the read's request was accepted, and none whose verdict
transfers after its response header. Drops in between may fall on either
side. A clear loses no drop and counts none twice.

7.4 Configuration responses
---------------------------

Responses leave in request order, including requests of different kinds and
partitions. A divider write or read and a counter read do not wait for table
operations ahead of them in other partitions, but their responses still wait
for the responses ahead of them.

7.5 MBIST against traffic
-------------------------

MBIST stops intake at ``desc_*`` and ``cfg_in_*`` between words. Every
accepted descriptor and request completes, and its verdict or response
leaves, before any macro is tested. A request of which only some words have
transferred when intake stops takes the rest after the run and completes
then. After MBIST, whether it completed or was aborted, every table entry
and drop counter is zero, as after a reset, and the ports stay not ready
until that zero sweep ends. The divider and the
tick count are not changed by MBIST.

8. TAP and MBIST
================

8.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. After
Test-Logic-Reset the IDCODE instruction is selected. The instructions are
listed below, and every other code selects BYPASS.

======  ==============  ========  ============================================
Code    Instruction     DR bits   Register
======  ==============  ========  ============================================
0x1     IDCODE          32        0x14E50001
0x8     MBIST_CTRL      1         Start bit, loaded at Update-DR
0x9     MBIST_STATUS    296       Status, captured at Capture-DR
0xF     BYPASS          1         Bypass
======  ==============  ========  ============================================

The manufacturer field of IDCODE is 0, for chip integration to set.
Registers shift from ``tdi`` to ``tdo`` least significant bit first. The
instruction register captures 0001, and MBIST_CTRL captures the start bit.

8.2 MBIST status
----------------

The status register holds the fields below. Macro fields are valid when
done is 1.

====================  ============  ==================================================
Bits                  Field         Meaning
====================  ============  ==================================================
[0]                   busy          A run, its drain or its zero sweep is in progress
[1]                   done          A run completed since the last start
[2]                   drain_wait    The run waits for a held verdict or response
[3]                   pass          done, and no macro failed
[7:4]                 zero          Always 0
[16m+23:16m+8]        macro m       Result of macro m, table below
====================  ============  ==================================================

Macros 0 to 15 are those of partition m/4, in the order flow bank 0, flow
bank 1, subscriber table, port/class table. Macros 16 and 17 are the drop
counter memories of partitions 0 and 1, and of partitions 2 and 3. Each
macro result has the fields below.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
[15]       fail        The macro failed
[14:13]    kind        0 none, 1 data pin, 2 address pin, 3 memory cell
[12]       port        0 port A, 1 port B (two-port macros)
[11:9]     zero        Always 0
[8:0]      location    Data or address pin number, or first failing address
=========  ==========  ==================================================

8.3 MBIST run
-------------

A run starts on a rising edge of the start bit, seen in the ``clk`` domain.
It stops intake, waits until every queue and pipeline is empty, and pauses
the aging. ``desc_ready`` and ``cfg_in_ready`` fall within 8 cycles of
``clk`` after the rising edge of ``tck`` that leaves Update-DR with the start
bit at 1. A rising edge of the start bit during a run, its drain or its zero
sweep is ignored. Each macro then gets an interconnect test on its functional
address and data pins, with BIST enable low, that names the first failing
pin: data pins held at 0 and at 1, then a walking one on the data pins, then
a unique word written at address 0 and at each address with one bit set.
Each macro then gets March C- on its BIST pins, on a checkerboard background,
and the first failing address is recorded. Both ports of a two-port macro
get the interconnect test, and port A gets March C-. All 18 macros run in
lockstep, and the run takes less than 50,000 cycles of ``clk``. One idle
cycle separates every change of BIST enable from the accesses around it.

A test reset or Test-Logic-Reset at any time before busy falls, the closing
zero sweep included, aborts the run, and done stays 0. On completion or
abort the zero sweep of section 7.5 follows, and busy falls when it ends. A
core reset aborts a run without a sweep of its own, because the reset sweeps
the tables.

9. Scan
=======

``test_mode`` high opens every clock gate and passes ``rst_n`` around the
reset synchronizer. ``scan_en`` high shifts the chains. Chains 0 to 15 lie in
the partitions (4k to 4k+3 in partition k), chains 16 to 18 hold the top's
``clk`` registers and chain 19 its ``tck`` registers. Chain lengths are
given in the specification once scan is inserted.
