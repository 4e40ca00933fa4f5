.. ===========================================================================
.. plan.rst : Treehopper-PCS specification and implementation plan
.. ===========================================================================

==================================
Treehopper-PCS specification
==================================

1 Design
========

Treehopper-PCS is the lane stimulus and deskew checker of a PCIe Gen5 x16
exerciser. It sits between the SerDes PHY row to the south and the trace
engine to the north, in ASAP7, with a 1.125 GHz core clock (``clk``, 0.889
ns). Sixteen lanes are built as four copies of one hardened partition, the
lane quad (``lane_quad``, instances ``u_quad0`` to ``u_quad3``), which holds
the transmit generator, receive checker and deskew buffer of four lanes. The
top level (``treehopper``) holds the alignment search, lane reversal, the
transmit payload and error log SRAMs and the AXI4-Lite registers.

Every lane moves one 130-bit block every 4 cycles in each direction. Across
sixteen lanes that is 512 payload bits a cycle, or 576 Gb/s, which covers
32 GT/s x16 with margin. Ports, formats and registers are given in the
interface document; this document gives the structure, pipelines and
physical plan behind them.

2 Units
=======

2.1 Lane quad
-------------

Each lane quad contains four lanes and a register slave. The following table
lists its units.

=================  ==========================================================
Unit               Function
=================  ==========================================================
``tx_lane``        start delay, EIEOS, SDS, data blocks with EDS before each
                   SKP, SKP ordered sets, stop sequence, scrambler, parity
``rx_lane``        block tracking, sync header and ordered-set checks, SKP
                   length, interval and LFSR checks, descrambler, a second
                   training-set scrambler, CRC-32 signature, event counters,
                   event records
``deskew_lane``    one ``fakeregfile_128x64``, 10-word overflow queue, sync and start
                   flops, marker latch, write and read pointers
``quad_regs``      register slave for the four lanes, record arbiter
=================  ==========================================================

Each lane has ``EVENT_COUNTERS`` (3) counters of 32 bits. The parameter is
set in the package ``treehopper_pkg`` (section 11).

2.2 Top level
-------------

The top level contains the following units.

=================  ==========================================================
Unit               Function
=================  ==========================================================
``axi_slave``      AXI4-Lite slave on ``aclk``, one transfer at a time
``reg_core``       global registers on ``clk``, register bus to the four
                   partitions, payload and log windows
``seed_table``     sixteen seeds by logical lane, and the loader that copies
                   them to the physical lanes
``tx_payload``     payload row pointer, four ``fakeram_256x128``, transmit
                   reversal of the payload words
``align_search``   quiet window, arm, credits, common read, skew, errors
``rx_reversal``    north output mux and flops
``lane_order``     reversal detection from lanes 0 and 15, override
``event_log``      record merge, timestamp, ``fakeram_256x64``
=================  ==========================================================

2.3 Wrappers
------------

Every SRAM, clock gate and synchronizer is instantiated through a wrapper,
so that the RTL names no kit cell outside ``rtl/lib``.

=====================  ======================================================
Wrapper                Contents
=====================  ======================================================
``sram_2p_128x64``     ``fakeregfile_128x64``, write port with bit mask, read
                       port
``sram_1p_256x128``    ``fakeram_256x128``
``sram_1p_256x64``     ``fakeram_256x64``
``clock_gate``         integrated clock gate with a test enable
``reset_sync``         two-stage reset synchronizer, asynchronous assertion,
                       bypassed in test mode
=====================  ======================================================

3 Pipelines and cycle budgets
=============================

3.1 Receive path
----------------

Cycles are counted from the latest lane's word at the top's PHY pins (edge
0). Every signal between a partition and the top is registered once inside
the partition and once in the top, but ``dsk_data``, ``aln_go`` and
``aln_read`` are not registered a second time at the top.

=====  =====================================================================
Edge   Stage
=====  =====================================================================
1      partition input flop at the PHY pin
2      SRAM write through the mask; write strobe and SKP flag in the
       partition's ``aln_`` output flops
3      strobe and flag in the top's flops beside the partition
4      ``aln_go`` and ``aln_read`` registered in ``align_search``
5      ``aln_go`` and ``aln_read`` in the partition's input flops; the read
       pointer is loaded
6      SRAM read
7      word select into the partition's ``dsk_`` output flop
8      reversal mux into the north output flop
=====  =====================================================================

The latest lane reaches the north edge in 8 cycles, within the bound of 10.
The spare 2 cycles are kept for a pipeline stage in the north band should the
reversal wires not close in one cycle. The read pointers load at edge 5,
3 cycles after the last marker flag leaves its partition, against the bound
of 7.

3.2 Read credits
----------------

``align_search`` keeps a credit for each lane: words written from the marker
on, less words read. It raises ``aln_read`` in each cycle in which every
enabled lane has a credit of at least one, counting the write strobe
arriving in that cycle. Because the credit only counts words already
written, no lane can underflow, whatever the gaps in its ``valid``. The
latest lane's word is read in the cycle its strobe arrives, which gives the
fixed 8-cycle latency above.

3.3 Transmit path
-----------------

``tx_payload`` reads one row a cycle from the four payload SRAMs while
transmit runs. Row ``r`` is read so that it reaches every partition's
``pay_data`` in the cycle before the lanes send the words of cycle ``r``
(interface section 4.2). ``pay_run`` and ``pay_data`` pass the same number
of flops to all four partitions. In each partition ``pay_data`` is
registered once, and ``tx_lane`` registers the word it sends at
``phy_tx_*``.

4 Lane units
============

4.1 Transmit generator
----------------------

The partition's port flops are clocked by the ungated clock, so every port
register has the same clock arrival.

``tx_lane`` is a state machine with the states idle, delay, EIEOS, SDS,
data, SKP, stop-EIEOS. A word counter of 2 bits runs within four-word
blocks, a block counter counts data blocks against ``SKP_BLOCKS`` and a
delay counter counts the start delay. The scrambler is held as its next 23
output bits rather than as the Galois register of interface section 3.3,
so that 23 of a word's 32 keystream bits are the state itself. In that
form it steps as the Fibonacci register of the reciprocal polynomial,
advancing 32 steps a cycle by an XOR network unrolled from it, and it is
loaded from ``SEED`` after the last EIEOS word. The lanes' ``SEED`` and
``ALT_SEED`` and the top's seed table hold seeds in the same form:
``reg_core`` converts a seed on its way in and back on a read, so the host
sees the Galois state. A conversion back to the Galois state feeds the
SKP_END word. The parity register collects the XOR of
every scrambled data-block word and clears at SDS and after each SKP.

4.2 Receive checker
-------------------

``rx_lane`` registers the PHY word once more before its checks, so that the
recognisers, the descrambler and the CRC have a full cycle each. The CRC-32
update of one 32-bit word is an XOR network of at most 33 inputs a bit. The
second scrambler starts from ``ALT_SEED``, advances with the main one and
only feeds the lane-number decode. The main descrambler serves the
training sets sent with ``SEED``. The SKP LFSR check compares the received
state with the Galois form of the descrambler's state. Events are one-cycle pulses, and every counter has its
own 4-bit select decoder.

4.3 Deskew buffer
-----------------

The buffer holds 256 words in a ``fakeregfile_128x64`` of 128 entries of two
words. Word address ``a`` (8 bits) is entry ``a[7:1]``, half ``a[0]``. A
word is written through the write mask into its half. Its ``sync`` and
``start`` are kept in 256 x 3 flops beside the SRAM, written with the same
address.

The write pointer runs from reset, so the buffer is a ring that is
overwritten until a marker is taken. From the marker on, the occupancy is
the number of words written less the words read. A word may enter the SRAM
when the occupancy is below 256 and its entry is not the one being read.
Otherwise it goes into a queue of flops ahead of the write port. While the
queue holds a word, new words join its tail and its head enters the SRAM as
reads free space, so the order is kept. A word that arrives at a full queue
is lost and sets the overflow flag.

The queue depth follows from the credit loop. At full rate the earliest
lane's SRAM settles at 254 unread words, because a read frees an entry only
four cycles after the strobe that allowed it. A skew of ``S`` cycles needs
``S + 4`` words held, so 260 cycles need 264 words, and the queue holds 10
words. The plan's first estimate of 8 words left the lane two words short of
the 260-cycle range, which the first smoke runs showed (an overflow at a
skew of 259).

The SRAM must never read and write one entry in the same cycle. This
happens when the read pointer reaches the first half of the entry that is
being filled, for example on the latest lane during a long SKP. The buffer
therefore keeps a copy of the last word written into a first half, with
its entry number. When a read addresses that entry in the cycle that its
second half is written, the SRAM read is suppressed and the copy is used.

The marker latch stores the word address of the marker, which is the first
SKP word taken while ``aln_arm`` is high at the lane. ``aln_go`` loads the
read pointer with it. ``aln_read`` reads the word at the read pointer and
advances it. Reads return the word one cycle after the SRAM read, through
the half select, into the ``dsk_`` flops.

4.4 Register slave
------------------

``quad_regs`` decodes ``reg_addr[9:6]`` as the lane (bits 9 and 8, bits 7
and 6 zero) and ``reg_addr[5:0]`` as the register word, and answers every
request two cycles after it is registered at the port. A request to an
unused address reads 0 and is acknowledged. The top treats the register bus
as in order, one request at a time per partition.

5 Top-level units
=================

5.1 Alignment search
--------------------

The search has the states idle, quiet, armed, aligned and error. In quiet it
counts the cycles since any enabled lane's last ``aln_seen`` and moves to
armed after 252. In armed it holds ``aln_arm`` high. An ``aln_seen`` that
reaches the search in the first 4 cycles of armed (the round trip of the
port flops) comes from a SKP that reached its lane before the arm did, so
the search drops ``aln_arm``, which clears the markers, and returns to
quiet. The lanes therefore see 256 cycles without a SKP before they are
armed, which selects one marker SKP on every lane for skews up to 256
cycles (227.6 ns). A longer window would never arm at a SKP interval of 513
cycles with a skew of 256, because the gap between two SKPs across all
lanes is then 257 cycles. Both cases are run in simulation.

When every enabled lane has a credit, the search raises ``aln_go`` and moves
to aligned, in which ``aln_read`` follows the credits. ``aln_read`` is taken
from per-lane flags (credit at least 1, at least 2), whose next state is a
choice on the read, and the full credit count runs a cycle behind off the
critical path. The skew of a lane is the cycle of its first write strobe
less that of the earliest lane's.

5.2 Register bridge and resets
------------------------------

``aclk`` is ``clk`` divided by two, with coinciding rising edges, so the
bridge between ``axi_slave`` and ``reg_core`` is a handshake timed as
synchronous: a request register in the ``aclk`` domain, held until the
``clk`` side answers, and a response register in the ``clk`` domain, held
until the ``aclk`` side takes it. Each request carries a one-bit tag that
toggles with every request, and the ``aclk`` side accepts only a response
that carries the tag of its request in flight.

Each reset is synchronized into its own domain by a ``reset_sync``. The
copy for the other domain, whose logic keeps running and reads it as data,
comes from a second ``reset_sync`` on that domain's clock followed by one
more register, so it asserts and releases only at that clock's edges and
every reader takes it at the same edge. The synchronized core reset drives every
``clk`` flop through two more flop stages, the second one local to each
region (west units, alignment search, lane order, north flops, and each
partition's relay and port flops), so that every ``clk`` flop leaves reset
in the same cycle and no reset net crosses the strip in one cycle. The slave's
ready outputs come from registers: they are low while the AXI4-Lite reset
or the registered core reset is asserted. A core reset during a transfer answers it
with SLVERR from the ``aclk`` side.

5.3 Transmit payload
--------------------

The row pointer resets to 0 at a transmit start and advances every cycle
while ``TX_BUSY`` is 1, wrapping after ``PAY_LEN``. Each SRAM reads the
row, and the sixteen words are permuted for reversal before they are
registered towards the partitions. A host write is a read-modify-write of
one row of one SRAM and is refused while ``TX_BUSY`` is 1.

5.4 Reversal and lane order
---------------------------

``rx_reversal`` selects for north field ``i`` either physical lane ``i`` or
``15 - i`` and registers the result at the north pins. ``lane_order`` keeps
the last reported lane numbers of physical lanes 0 and 15 and decides
reversal as the interface document states.

5.5 Event log
-------------

``event_log`` registers the four partitions' records in input flops, keeps
the lowest-numbered partition's, and writes it with its timestamp in an
even cycle. Host reads take odd cycles. The timestamp counter runs behind
by the records' own flops, so a timestamp still names the cycle at the
partition's port.

5.6 Long wires
--------------

The strip is about 800 um long, so every signal whose latency is free
crosses it through flops: the register bus and the records pass a relay
halfway between the west region and each partition, global register reads
are gathered in the alignment search and in the west region before one OR,
lane numbers of lanes 0 and 15 pass the relays, overflow records pass two
flops before they stop the reads, and the receive enables pass a relay of
their own halfway between the west region and the search. ``pay_run``,
``pay_data``, ``aln_arm``, ``aln_go`` and ``aln_read`` keep equal stage
counts to every partition.

6 Memories
==========

The design uses 21 SRAMs, each behind a wrapper.

=======================  =====  ================================  =========
Memory                   Count  Use                               Wrapper
=======================  =====  ================================  =========
``fakeregfile_128x64``   16     deskew buffer, 4 a partition      ``sram_2p_128x64``
``fakeram_256x128``      4      transmit payload                  ``sram_1p_256x128``
``fakeram_256x64``       1      error log                         ``sram_1p_256x64``
=======================  =====  ================================  =========

The kit has only typical views of these macros. Their instances get a 10%
derate, and every figure that rests on them is an estimate. The kit's model
of ``fakeregfile_128x64`` has the wrong ports, so the project keeps its own
in ``rtl/lib/models``. The kit's ``fakeram`` models OR a write into the old
word; the project's models write it.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

=========  ===========  ===========  ============================================
Clock      Period (ns)  Source       Notes
=========  ===========  ===========  ============================================
``clk``    0.889        port         core, both levels
``aclk``   1.778        port         ``clk`` / 2, edges coincide, top only
=========  ===========  ===========  ============================================

Setup is timed at SS 0.63 V 100 C with 5% OCV and 27 ps of uncertainty, and
hold at SS and FF with 8 ps. Between ``clk`` and ``aclk`` the uncertainty
carries another 20 ps of port skew (interface section 9).

7.2 Modes
---------

=========  ===========  =============  ===================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ===================================
``func``   0            0              ``clk`` 0.889 ns, ``aclk`` 1.778 ns
``shift``  1            1              every clock at 10 ns
=========  ===========  =============  ===================================

Every flop is a scan flop except the reset synchronizers' stages. Each
partition has 4 chains and the top 4 on ``clk`` and 1 on ``aclk``, 21 in
all. No chain crosses a clock domain.

7.3 Port budgets
----------------

The top's budgets are the specification's: 350 ps of input and output delay
at the PHY pins, 400 ps at the trace engine pins and 0.9 ns against ``aclk``
at the AXI4-Lite pins, counted from the clock's mean arrival at the port
registers. Every partition port is registered at the partition's edge, so
its budget is one set that holds for all four instances:

=====================  =============  ==========================================
Partition ports        Budget (ns)    Reason
=====================  =============  ==========================================
``phy_*``              0.35 in / out  the top wires them straight to its pins
north inputs           0.45           top flop, wire over up to 100 um
north outputs          0.45           wire to the top flop beside the partition
=====================  =============  ==========================================

8 Floorplan
===========

The outline is a strip between the SerDes PHY row to the south and the
trace engine to the north, which fix its height. The floorplan scripts
derive its regions from the netlists of the frozen RTL (section 11), as the
following table gives. Places are the lower left corners, in um from the
die's.

=================  ===================  ==================  ======================================
Region             Size (um)            Place (um)          Contents
=================  ===================  ==================  ======================================
Die                793.584 x 114.75     0, 0                core 1.296 um inside the west and
                                                            east edges, 1.08 um inside the north
                                                            and south edges
West region        132.712 x 112.59     1.296, 1.08         AXI4-Lite slave, registers, seed
                                                            table, event log and its
                                                            ``fakeram_256x64``, four
                                                            ``fakeram_256x128`` in two pairs about
                                                            a payload channel of 24.624 um
Partitions         4 x 154.224 x 75.06  144.288, 2.70,      ``u_quad0`` to ``u_quad3`` west to
                                        pitch 164.592       east, channels of 10.368 um
Port buffer strip  648.0 x 1.62         144.288, 1.08       PHY port buffers, four rows and the
                                                            rows' halo
North band         648.0 x 35.91        144.288, 77.76      reversal and north flops, relays,
                                                            port flops, ``align_search``
Port regions       4 x 154.224 x 1.35   over each           ``u_port0`` to ``u_port3``
                                        partition
Relay regions      4 x 14.688 x 11.97   144.288 to          ``u_relay0`` to ``u_relay3``, halfway
                                        391.392, 89.64      between the payload channel and
                                                            their partition
Search region      37.152 x 17.955      449.712, 86.67      ``u_align_search``, above the
                                                            channel between ``u_quad1`` and
                                                            ``u_quad2``
=================  ===================  ==================  ======================================

The port, relay and search regions hold the band's pipeline stages in the
first placement pass only. The north band is sized for about 900 wires
across its middle cut.

The partition keeps the 75.06 um height that the strip gives it and takes
its width from 54% starting utilization of the synthesized cells after the
scan swap (4,868 um2) and its four SRAMs (1,124 um2). Its core is 152.064 x
72.9 um and its die 154.224 x 75.06 um (11,576 um2). The strip is then
793.584 x 114.75 um (91,064 um2), 6.9 to 1 where the specification expects
a strip about five times as long as it is high. Its height is the
partitions' 75.06 um with the port buffer strip below them, the north band
above them and the core margins, since the neighbours leave no more. Its
length is the west region and four partitions with their channels, and the
partitions take the width of the netlist's real size (27,016 cells against
the estimate of 22,000), 154.224 um where the first estimate was 110 um.
The derivations and their scripts are in the layout flow's own document.

Inside a partition each lane has a column of 38.016 um in lane order. The
lane's ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on its west edge) stands
upright at the east side of its column with its pins facing the lane's
logic. The PHY flops lie along the south edge and the north-port flops along
the north edge. Partitions route on M1 to M6 and the top on M1 to M7, so
over a partition the top has only M7, and every signal along the strip runs
in the north band.

9 Power and clock distribution
==============================

The partition's grid has M1 and M2 rails and M5 and M6 stripes, and its
supply pins are the M6 stripes. The top adds M7 stripes over the whole die,
which join the partitions' M6 pins, and an M8 and M9 mesh whose M9 stripes
are the supply pins. The 3% drop per rail is shared as 1% in the partition
and 2% in the top. The IR analysis feeds the top at the bump sites, 50 um
apart on each rail, along the M9 stripes under each 16 um pad.

Clock gates with a test enable sit at the unit level. Each level's
``clk`` tree is built by the router's tree builder from the clock pin,
with a skew aim of 30 ps and a slew aim of 60 ps at SS on the registers,
and priced as M5 wires. In the partition it uses LVT buffers (``BUFx4``,
``BUFx8``, ``BUFx12f``, a ``BUFx16f`` root) and up to 24 registers a
leaf; its four SRAMs hang on it 60 ps ahead of the registers' mean, and
its timing view puts the registers 210 ps after the pin at SS (q22).

The top's tree starts at the ``clk`` pin on the south edge, in the
channel between ``u_quad1`` and ``u_quad2``, and reaches the band through
that channel. It uses SLVT buffers of the same sizes and up to 36
registers a leaf: 417 buffers, 330 of them leaves, in 3 to 11 levels,
for 5,129 sinks (layout t34). The four partitions are sinks at the insertion
delay of their timing views, so that their registers come out level with
the top's, and the global route levels their pins again with delay
buffers; the five SRAMs hang on the tree ahead of the registers' mean.
The latest registers are the west region's, 450 to 470 um from the pin,
and the builder delays the rest of the band to them. The top's slow view
puts its ``clk`` registers 294.7 to 392.4 ps after the pin (232.4 to 302.2
ps at TT, 199.3 to 255.3 ps at FF). ``aclk``'s tree, two levels from its
west pin, is delayed by a chain of ``BUFx4`` cells until its registers'
mean arrival at SS meets that of the ``clk`` registers of the register
bridge. A trunk of our own (a balanced tree of 16 taps along the band on
M6 and M7) came out 130 ps slower than the builder's tree and was not
kept (record ``cell_recovery``, section 4).

10 Late change
==============

After closure the receive checker gains the control SKP ordered set (SKP_END
symbol ``78``), a running even parity of each lane's received data-block
payload since the last SDS or SKP, and a mismatch event (code 14) that an
existing counter can select. The change is an ECO on the closed partition
database, with its outline and pins unchanged.

11 Size
=======

11.1 Synthesis
--------------

The specification estimates 22,000 cells a partition and 15,000 at the top,
about 103,000 placed. The first synthesis of the full RTL at the slow corner
gave the following counts (buffers and ties included).

===================  ===============  ==========  ===========================
Level                EVENT_COUNTERS   Cells       Registers
===================  ===============  ==========  ===========================
``lane_quad``        3                27,020      7,601
``lane_quad``        6                28,139      8,046
``lane_quad``        8                31,650      not recorded
``treehopper``       any              14,950      4,999
===================  ===============  ==========  ===========================

``EVENT_COUNTERS`` is therefore set to 3, the setting nearest 22,000 cells a
partition. No setting reaches the estimate, because the counters are not
the main cost. About 5,000 of a partition's registers are in the deskew
lanes, mostly the 256 x 3 sync and start flops of each lane with their
256-to-1 read multiplexers, and 1,400 more are the four 10-word overflow
queues. The frozen RTL synthesizes to 27,016 cells a partition and 15,365
at the top (SRAMs not counted), 123,429 in all, 20% over the estimate.

11.2 Placed size
----------------

The planned size is that of release 1.1's layouts (q16 and t30): 29,836
cells a partition and 25,672 at the top, 145,016 placed cells in all, 41%
over the specification's estimate. Taps, fillers, SRAMs and the
partitions' own instances are not counted. Layout adds 21,579 cells to the
synthesized netlists, as the following table gives by kind; release 1.0
(release run r3) had 159,307.

=======================================  =============  ==============  ==========  ===========
Kind                                     ``lane_quad``  ``treehopper``  Design      Release 1.0
=======================================  =============  ==============  ==========  ===========
synthesized                              27,016         15,373          123,437     123,437
synthesized, taken out by repair         -230           -882            -1,802      -829
port buffers                             690            1,871           4,631       4,545
placement buffers                        0              4,677           4,677       13,487
electrical repair at placement           330            730             2,050       1,379
clock trees and leveling                 471            493             2,377       2,404
setup repair, buffers and rebuilt gates  716            1,799           4,663       3,478
hold cells                               487            1,301           3,249       8,014
electrical repair on routed wires        0              6               6           1,135
scan enable tree                         341            297             1,661       2,189
chain end buffers, tie cells             15             7               67          68
placed cells                             29,836         25,672          145,016     159,307
=======================================  =============  ==============  ==========  ===========

The top's remaining buffers lie mostly on the receive reversal, whose
wires cross the strip, and on the relay legs that carry the payload and
register traffic to each partition; its hold cells sit between its own
registers, on the PHY pins and on the partitions' outputs. Synthesis alone
is 20% over the estimate, for the causes of section 11.1. The derivation
is in the run records "Both levels: cells added by layout" (release 1.0)
and "Both levels: cells and clock recovered" (release 1.1).

12 RTL freeze
=============

The RTL is frozen at commit ``4d6204b``, the seed fix that the reset run
of the partition's third sign-off asked for. Both levels are laid out and
judged by the sign-off command on it, and the outline of section 8 joins
the limits as a goal. A later change to ``rtl/`` or ``designs/`` needs a
reason from a report, a review finding or a failing test, which its commit
names. The late change of section 10 is made as an ECO on the frozen
design, with its RTL and testbench changes as patches.

The following table lists the changes to ``rtl/`` since the freeze.

============  ===================================  ===============================
Commit        Change                               Reason
============  ===================================  ===============================
``8279c85``   receive enables pass a relay stage   review finding R1: the long-wire
              (``enable_relay``) on their way to   rule of section 5.6 was broken
              the alignment search                 by ``u_reg_core.rx_enable``
============  ===================================  ===============================
