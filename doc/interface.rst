.. ===========================================================================
.. interface.rst : Treehopper-PCS ports, formats and registers
.. ===========================================================================

================================
Treehopper-PCS interface
================================

1 Overview
==========

Treehopper-PCS (module ``treehopper``) drives sixteen PIPE-style transmit
lanes towards the SerDes PHY row, checks sixteen receive lanes from it,
removes the skew between the receive lanes and passes the aligned stream to
the trace engine. A host programs it through an AXI4-Lite slave. This
document gives everything that is seen at the pins and in the registers.
All behaviour in it is cycle-accurate at the pins unless a section says that
a latency is free.

Times are in cycles of ``clk`` (0.889 ns) unless stated. Lane ``i`` means
physical lane ``i``, the lane wired to the ith field of each PHY bus. A
logical lane is the lane number that the link carries, which differs from
the physical lane only while lane reversal is on.

2 Ports
=======

2.1 Top level
-------------

The top-level ports are listed in the following table. Field ``i`` of a
lane bus is ``data[32i+31:32i]``, ``sync[2i+1:2i]`` and ``start[i]``.

=====================  =====  ======  ===========================================
Port                   Dir    Width   Function
=====================  =====  ======  ===========================================
``clk``                in     1       core clock, 1.125 GHz
``rst_n``              in     1       core reset, asynchronous, active low
``aclk``               in     1       AXI4-Lite clock, ``clk`` divided by 2
``aresetn``            in     1       AXI4-Lite reset, asynchronous, active low
``phy_tx_data``        out    512     transmit word, 32 bits a lane
``phy_tx_sync``        out    32      transmit sync header, 2 bits a lane
``phy_tx_start``       out    16      first word of a block
``phy_tx_valid``       out    16      word valid
``phy_rx_data``        in     512     receive word, 32 bits a lane
``phy_rx_sync``        in     32      receive sync header, 2 bits a lane
``phy_rx_start``       in     16      first word of a block
``phy_rx_valid``       in     16      word valid
``trc_data``           out    544     aligned word and sync header, 34 bits a lane
``trc_start``          out    16      aligned first word of a block
``trc_valid``          out    1       aligned word valid, all lanes
``axi_awaddr``         in     16      write address (byte)
``axi_awvalid``        in     1
``axi_awready``        out    1
``axi_wdata``          in     32
``axi_wstrb``          in     4       must be all ones
``axi_wvalid``         in     1
``axi_wready``         out    1
``axi_bresp``          out    2       OKAY (0) or SLVERR (2)
``axi_bvalid``         out    1
``axi_bready``         in     1
``axi_araddr``         in     16      read address (byte)
``axi_arvalid``        in     1
``axi_arready``        out    1
``axi_rdata``          out    32
``axi_rresp``          out    2       OKAY (0) or SLVERR (2)
``axi_rvalid``         out    1
``axi_rready``         in     1
``scan_en``            in     1       scan shift enable, 0 in functional mode
``test_mode``          in     1       test mode, 0 in functional mode
``scan_in``            in     21      scan chain inputs
``scan_out``           out    21      scan chain outputs
=====================  =====  ======  ===========================================

Field ``i`` of ``trc_data`` is ``trc_data[34i+33:34i]``, which holds the sync
header in its top two bits and the word below them.

``aclk`` must be ``clk`` divided by two at the clock source, with each rising
edge of ``aclk`` on a rising edge of ``clk``. The skew between the two at the
block's pins must stay within 20 ps in either direction (section 9).

2.2 Lane quad
-------------

The partition ``lane_quad`` holds four lanes. Instance ``u_quadk`` serves
physical lanes 4k to 4k+3, and its lane ``j`` is physical lane 4k+j. Its PHY
ports carry the same fields as the top's for those lanes.

=======================  =====  ======  ==========================================
Port                     Dir    Width   Function
=======================  =====  ======  ==========================================
``clk``                  in     1       core clock
``rst_n``                in     1       reset, synchronous to ``clk``, active low
``phy_tx_data``          out    128     transmit words of the four lanes
``phy_tx_sync``          out    8
``phy_tx_start``         out    4
``phy_tx_valid``         out    4
``phy_rx_data``          in     128     receive words of the four lanes
``phy_rx_sync``          in     8
``phy_rx_start``         in     4
``phy_rx_valid``         in     4
``dsk_data``             out    136     deskewed word and sync header, 34 bits a lane
``dsk_start``            out    4       deskewed first word of a block
``dsk_valid``            out    1       deskewed word valid
``pay_data``             in     128     payload words of the four lanes
``pay_valid``            in     1       ``pay_data`` holds a row
``pay_run``              in     1       transmit runs
``reg_req``              in     1       register request, one cycle
``reg_write``            in     1       request is a write
``reg_addr``             in     10      register word address
``reg_wdata``            in     32      write data
``reg_ack``              out    1       request done, one cycle
``reg_rdata``            out    32      read data, valid with ``reg_ack``
``aln_arm``              in     1       take the next SKP as the marker
``aln_seen``             out    4       a SKP ordered set started on the lane
``aln_written``          out    4       a word at or after the marker was stored
``aln_go``               in     1       load every read pointer with its marker
``aln_read``             in     1       read one word on every lane
``aln_lane_num``         out    20      received lane number, 5 bits a lane
``aln_lane_num_valid``   out    4       lane number received, one cycle
``log_valid``            out    1       event record valid, one cycle
``log_lane``             out    2       lane of the record
``log_code``             out    4       event code (section 5.3)
``log_info``             out    16      event detail (section 5.3)
``scan_en``              in     1       scan shift enable
``scan_in``              in     4       scan chain inputs
``scan_out``             out    4       scan chain outputs
=======================  =====  ======  ==========================================

2.3 Partition port timing
-------------------------

The top and the partitions meet on the following cycle rules. A cycle is
named by the cycle in which a value is at the partition's port.

* ``pay_run`` rises together with row 0 of the payload on ``pay_data``, and
  ``pay_data`` carries row ``n mod (PAY_LEN + 1)`` in the nth cycle after that,
  with ``pay_valid`` high, until ``pay_run`` has been low for 32 cycles.
  A lane with start delay ``d`` drives its first word on ``phy_tx_*`` 2 + d
  cycles after ``pay_run`` first rose, and the word that a lane drives in
  cycle ``c`` is built from ``pay_data`` of cycle ``c - 2``.
* A word on ``phy_rx_*`` in cycle ``t`` gives ``aln_seen`` (if it is the
  first word of a SKP) and ``aln_written`` (if it is stored at or after the
  marker) in cycle ``t + 2``. It is a marker if ``aln_arm`` is high in cycle
  ``t``, it is the first word of a SKP, and the lane has no marker yet.
  ``aln_arm`` low clears the marker and the stored-word count.
* ``aln_go`` in cycle ``g`` loads the read pointer with the marker's
  address. ``aln_read`` in cycle ``r`` reads the word at the read pointer
  (after the load, if ``aln_go`` is high in the same cycle) and advances it.
  The word is on ``dsk_data`` with ``dsk_valid`` high in cycle ``r + 3``.
* ``reg_ack`` comes at least one cycle after ``reg_req``. The top has at
  most one request outstanding to a partition.
* ``log_valid`` and ``aln_lane_num_valid`` are one-cycle pulses with a free
  latency. A partition gives an overflow record (code 12) ahead of any
  other record in the same cycle, so that the top always sees it.

3 Word and block format
=======================

3.1 Words
---------

Each lane moves one 32-bit word a cycle in each direction, with ``valid``
high. Symbol ``4w+b`` of a block is byte ``b`` of the block's word ``w``,
in ``data[8b+7:8b]``. ``start`` is high on word 0 of every block, and
``sync`` holds the block's sync header on that word. On other words the
transmitter drives ``sync`` to 0 and the receiver ignores it.

A 130-bit block is a 2-bit sync header and four words. Data blocks and all
ordered sets but SKP are four words long. A SKP ordered set is 2 to 6 words
long (8 to 24 symbols).

=================  ===========  =============================================
Block              Sync header  Words
=================  ===========  =============================================
Data block         ``2'b10``    four scrambled words
Ordered set        ``2'b01``    section 3.2
=================  ===========  =============================================

A sync header of ``2'b00`` or ``2'b11`` is illegal.

3.2 Ordered sets
----------------

The ordered sets that the block sends and recognizes are given in the next
table as 32-bit words, word 0 first. None is scrambled except TS1 and TS2,
whose symbols 1 to 15 are scrambled (section 3.3).

=================  ============================================================
Ordered set        Words
=================  ============================================================
EIEOS              ``00000000``, ``FFFFFFFF``, ``00000000``, ``FFFFFFFF``
SDS                ``555555E1``, ``55555555``, ``55555555``, ``55555555``
SKP                ``AAAAAAAA`` repeated, then the SKP_END word
TS1                symbol 0 ``1E``, symbol 1 link number, symbol 2 lane number,
                   symbols 3 to 5 free, symbols 6 to 15 ``4A``
TS2                as TS1 with symbol 0 ``2D`` and symbols 6 to 15 ``45``
=================  ============================================================

The SKP_END word holds ``E1`` in symbol 0, the data parity bit in bit 7 of
symbol 1, and the scrambler state in the rest: ``LFSR[22:16]`` in bits 6 to 0
of symbol 1, ``LFSR[15:8]`` in symbol 2 and ``LFSR[7:0]`` in symbol 3. As a
word it is ``{LFSR[7:0], LFSR[15:8], parity, LFSR[22:16], 8'hE1}``. The
transmitter sends SKP ordered sets of ``SKP_LEN`` words (default 4, which is
the 16-symbol set), so ``SKP_LEN - 1`` words of ``AAAAAAAA`` come first.

The control SKP ordered set ends in ``78`` in place of ``E1`` and is
recognized only after the late change (section 10).

The EDS token is the last word of a data block, ``0090801F`` before
scrambling (symbols ``1F``, ``80``, ``90``, ``00``).

3.3 Scrambler
-------------

Every lane has the 23-bit scrambler of the PCI Express Base Specification
for 8.0 GT/s and above (Physical Layer Logical Block, section on data
scrambling): a Galois LFSR with the polynomial x^23 + x^21 + x^16 + x^8 +
x^5 + x^2 + 1 and the state ``s[22:0]``. It advances one step for each bit,
bit 0 of a word first. In one step the output is ``s[22]``, which becomes
the new ``s[0]`` and is XORed into the new ``s[2]``, ``s[5]``, ``s[8]``,
``s[16]`` and ``s[21]``, while every other bit takes the value of the bit
below it. A scrambled bit is the data bit XOR the output of its step.

The scrambler advances 32 steps for every word of every block, scrambled or
not, except the words of a SKP ordered set, over which it holds. It is
loaded with the lane's seed after the last word of an EIEOS, so the word
after an EIEOS is sent and received with the seed as the starting state.
The receiver's descrambler follows the same rules on the received stream.

The state in a SKP_END word is the state at the start of the SKP, which is
also the state for the first word after the SKP. The data parity bit is the
even parity of every scrambled bit of the data blocks sent since the last
SDS or SKP ordered set, so the XOR of those bits and the parity bit is 0.

The seed of logical lane ``n`` resets to the specification's seed of lane
``n mod 8``, given in the following table.

======  ==========  ======  ==========
Lane    Seed        Lane    Seed
======  ==========  ======  ==========
0       ``1DBFBC``  4       ``010F12``
1       ``0607BB``  5       ``19CFC9``
2       ``1EC760``  6       ``0277CE``
3       ``18C0DB``  7       ``1BB807``
======  ==========  ======  ==========

From the seed ``1DBFBC`` the keystream's first word is ``9894BD6C``, and
with a zero payload the first data word, which follows the EIEOS and the
four words of the SDS, is ``06C62675``.

The seeds take their reset values while both the core domain and the
AXI4-Lite domain are in reset inside the block, as at power-up, and keep
them over a reset of one domain alone. When ``rst_n`` rises in cycle ``c``
(the cycle that begins with the first rising ``clk`` edge at which it is
high), an ``aresetn`` that asserts before cycle ``c + 2`` meets the core
domain still in reset, and the seeds take their reset values. A ``rst_n``
that asserts after ``aresetn`` has been high at a rising ``clk`` edge meets
the AXI4-Lite domain out of reset, and the seeds keep their values.

4 Transmit
==========

4.1 Sequence
------------

Transmit starts when ``CTRL.TX_RUN`` is set. Every enabled lane then waits
for its start delay, sends one EIEOS and one SDS, and then data blocks. After
``SKP_BLOCKS`` data blocks, the last of them carries the EDS token in its
last word and a SKP ordered set follows, after which data blocks resume and
the count starts again. A disabled lane (``LANE_CTRL.TX_EN`` = 0) keeps
``phy_tx_valid`` low. ``TX_EN`` and ``START_DELAY`` are taken at the
start. ``SKP_BLOCKS`` and ``SKP_LEN`` are read in every block, so a write to
``SKP_CTRL`` while transmit runs takes effect in the interval under way, and
``SKP_CTRL`` must be written only while ``STATUS.TX_BUSY`` is clear. A
``SKP_LEN`` outside 2 to 6 is taken as the nearest legal value, and a
``SKP_BLOCKS`` of 0 as 1. After a reset, transmit starts only on a new
rising edge of ``TX_RUN``. Cycle 0 of section 4.2 is 7 cycles after
the cycle in which the register core executes the ``CTRL`` write that sets
``TX_RUN``.

Transmit stops when ``CTRL.TX_RUN`` is cleared. Let cycle ``x`` be the
cycle in which the register core executes the write that clears it. A lane
still in its start delay is idle from cycle ``x + 7``, and a lane whose
first EIEOS word would come in cycle ``x + 7`` or later sends nothing. Any
other lane takes the stop at the first data block that it starts in cycle
``x + 7`` or later. That block carries EDS in its last word and is followed
by one EIEOS, after which ``phy_tx_valid`` stays low. ``STATUS.TX_BUSY`` is
1 from the start until cycle ``x + 36``, by which time every lane is idle,
and 0 from the cycle after. A new start while ``TX_BUSY`` is high is
ignored and ``TX_RUN`` stays 0.

All enabled lanes send with ``phy_tx_valid`` high in every cycle from their
first word to their last, so every lane sends one block every 4 cycles
(SKP ordered sets aside).

4.2 Timing of lanes and payload
-------------------------------

Let cycle 0 be the first cycle in which a lane with a start delay of 0 drives
``phy_tx_valid`` high. A lane with start delay ``d`` sends its first EIEOS
word at cycle ``d``. Skew is injected in this way, and the start delay is a
property of the physical lane.

The payload is defined by time. A data word that any lane sends at cycle
``k`` holds payload row ``k mod (PAY_LEN + 1)``, word of the logical lane that
the physical lane carries, before scrambling. The EDS word replaces the
payload word of its cycle. Lanes with different start delays therefore
carry different rows at the same point of their streams.

4.3 Reversal on transmit
------------------------

While reversal is on (section 6), physical lane ``p`` carries logical lane
``15 - p``: its payload words and its seed are those of logical lane
``15 - p``. Its start delay, enables and SKP settings are those of physical
lane ``p``. A change of reversal while transmit runs takes effect for the
payload at once and for the seed at the next EIEOS, so a running stream is
broken. Reversal should be changed only while transmit is stopped.

5 Receive
=========

5.1 Checks
----------

Each lane's receive checker follows the received blocks by their ``start``
flags. A word with ``valid`` low is not received. The checker holds the
following state: whether it is in a data stream, which is entered by an SDS
and left by an EIEOS, a TS1 or a TS2; whether the last data block carried
EDS; the descrambler; the count of data blocks since the last SKP or SDS;
and the data parity since the last SKP or SDS. A reset of the core domain
clears the descrambler to the all-zero state, which it keeps until the
first EIEOS loads ``SEED``.

The events of a lane are listed below with their 4-bit codes. An event
counter counts the events whose code it selects.

=====  =========================  ============================================
Code   Event                      Taken when
=====  =========================  ============================================
0      none                       never
1      data block                 a data block starts
2      ordered set                an ordered set starts (any kind)
3      SKP                        a SKP ordered set ends with a SKP_END word
4      EIEOS                      an EIEOS starts
5      training set               a TS1 or TS2 starts
6      sync header error          a block starts with sync ``00`` or ``11``
7      unknown ordered set        word 0 of an ordered set matches no kind
8      SKP length error           a SKP ends after more than 6 words, or
                                  holds a word other than ``AAAAAAAA`` or a
                                  SKP_END word
9      SKP interval error         the data blocks since the last SKP or SDS
                                  reach ``RX_SKP_MAX + 1``
10     SKP LFSR error             a SKP immediately after a data block with
                                  EDS holds a state other than the
                                  descrambler's
11     framing error              an ordered set starts in a data stream
                                  immediately after a data block without
                                  EDS
12     deskew overflow            a word arrives while the overflow queue is
                                  full
13     block gap                  ``valid`` is low inside a block
14     reserved                   section 10
15     reserved                   never
=====  =========================  ============================================

A lane with ``LANE_CTRL.RX_EN`` = 0 takes no events, records, lane numbers,
markers or signature updates, and reports no ``aln_seen`` or
``aln_written``. A lane takes a change of ``RX_EN`` before the write's
response leaves the AXI4-Lite port, and which of the words received in the
cycles just before the response it still takes is free. Event 13 counts
once for each cycle with ``valid`` low inside a block. Event 8 is taken
once a SKP at most, at its first bad word or at its end; a SKP cut short by
a block start within 6 words and without a SKP_END word raises nothing.
When one lane gives several records in one cycle, an overflow record goes
first, else the lowest code, and the others count in the lane's
``LOG_LOST``.

An ordered set's kind is taken from word 0: ``00000000`` EIEOS,
``555555E1`` SDS, ``AAAAAAAA`` SKP, and symbol 0 of ``1E`` or ``2D`` a TS1
or TS2. A SKP ends at its first word whose symbol 0 is ``E1``, or at the
next block start. The SKP LFSR check compares bits 22 to 0 of the SKP_END
word's state with the descrambler's state at the start of the SKP. The
parity bit is not checked before the late change. The count of data
blocks restarts at the first word of every SKP, one cut short included.

A block with sync ``00`` or ``11`` is neither a data block nor an ordered
set. The descrambler advances over it, it enters no signature, parity or
count, and a check that looks at the block before its own treats it as no
data block.

5.2 Signature and counters
--------------------------

Every descrambled word of a data block, EDS words included, enters the
lane's 32-bit signature, a CRC-32 with the polynomial 0x04C11DB7. A word
``w`` updates the signature ``c`` as 32 steps over the bits of ``w``, bit 0
first: ``fb = c[31] ^ w[i]``, then ``c = {c[30:0], 1'b0} ^ (fb ? 32'h04C11DB7 : 0)``.
The signature resets to ``FFFFFFFF`` and is set to ``FFFFFFFF`` by a write
to ``SIGNATURE``. When the write and a word meet in one cycle the write
wins, and the signature starts with the next word.

Each lane has ``EVENT_COUNTERS`` = 3 counters of 32 bits. Counter ``n``
counts the events selected by ``EVENT_SEL[4n+3:4n]``, one a cycle at most,
and stays at ``FFFFFFFF`` once there. A write to a counter clears it. When
a clear and an event meet in one cycle the clear wins, and the counter
reads 0 afterwards.

5.3 Event records
-----------------

Events 6 to 12 each give an event record to the top, which writes it to
the error log (section 8.4). A record leaves the partition between 3 and 16
cycles after the word that decided it was on ``phy_rx_data``, and the
records of one lane keep their order. Its 16-bit detail is the following.

=====  ============================================================
Code   Detail
=====  ============================================================
6      received sync header in bits 1 to 0
7      bits 15 to 0 of word 0
8      SKP length in words so far, at most 15
9      bits 15 to 0 of the count of data blocks
10     bits 15 to 0 of the received state
11     bits 15 to 0 of word 0 of the ordered set
12     0
=====  ============================================================

A lane quad sends at most one record a cycle. When several of its lanes
give a record in the same cycle, an overflow record goes first, else the
lowest-numbered lane's, and the
others are dropped and counted in the dropped lane's ``LOG_LOST``
register. Dropped records are counted, never queued.

5.4 Lane numbers and reversal detection
---------------------------------------

Each lane decodes the lane number (symbol 2, 5 bits) of every received TS1
or TS2 and reports it to the top. It descrambles the training set with two
scramblers: the main descrambler, started from ``SEED``, and a second one
started from ``ALT_SEED``, both loaded after each EIEOS. A lane number is reported only when symbols 6 to 15 of the
same training set descramble to the identifier (``4A`` or ``45``) with the
same scrambler; the main one is tried first. The seed loader sets
``ALT_SEED`` of physical lane ``p`` to the seed of logical lane ``15 - p``
as long as reversal is off, and to the seed of logical lane ``p`` while it
is on, so a lane that carries its mirror's stream still decodes the lane
number.

While ``CTRL.REV_OVERRIDE`` is 0, reversal is detected from physical lanes
0 and 15. When lane 0 reports lane number 15 and lane 15 reports lane number
0, reversal turns on. When lane 0 reports 0 and lane 15 reports 15, it turns
off. Any other pair leaves it as it is. With ``CTRL.REV_OVERRIDE`` = 1,
reversal is ``CTRL.REV_VALUE``. Detection continues during the override,
and reversal takes the detected state when ``REV_OVERRIDE`` returns to 0.

6 Deskew and the aligned stream
===============================

6.1 Storage
-----------

Each lane stores every received word except the middle words of a SKP
ordered set: of a SKP it stores the first and the SKP_END word, so a SKP
takes two words in the buffer whatever its length. A stored word keeps its
``sync`` and ``start`` with it.

6.2 Alignment
-------------

The host starts an alignment by writing ``CTRL.ARM``. The search then waits
until no receive-enabled lane (``LANE_CTRL.RX_EN``) has started a SKP for
256 cycles, arms every lane, and each lane takes its next SKP as its marker.
The SKP interval of every lane must exceed 512 cycles, which the search
checks. A SKP that was already on its way when the lanes were armed cancels
the arm, and the search waits for another quiet window. When every enabled
lane has its marker, the aligned stream starts with the marker words, one
word a cycle on every lane, as long as every enabled lane has a word stored
that has not been read. ``STATUS.ALIGNED`` is then set, and
``SKEW[i]`` gives the number of cycles by which lane ``i``'s marker came
after the earliest lane's.

The search selects one marker SKP on every lane for skews of up to 256
cycles (227.6 ns). A lane holds 264 unread stored words whatever the gaps
in its stream, which is a skew of 260 cycles at full rate. The read
pointers are loaded once, by the first ``aln_go`` after the markers. Alignment fails,
setting a bit of ``ALIGN_ERROR`` and ``STATUS.ALIGN_ERROR``, when a lane's
overflow queue is full as a word arrives (bit 0), when not every enabled lane
has its marker ``ALIGN_TIMEOUT`` cycles after the first one (bit 1), or when
two SKPs start on an enabled lane 512 cycles or less apart while the search
is waiting or armed (bit 2). An ``ALIGN_TIMEOUT`` of 0 acts as 1. The
aligned stream stops at an error. When a
cause and a write that clears its bit meet in one cycle the cause wins, and
the bit reads 1 afterwards.

Writing ``CTRL.ARM`` again, aligned or not, stops the aligned stream
(``trc_valid`` low from at most 8 cycles after the write reaches the core)
and starts a new search. An ARM leaves ``ALIGN_ERROR`` as it is. With no
lane enabled the search stays in SEARCHING. Changing ``RX_EN`` during an
alignment is not supported.

The search reads ``RX_EN`` through a relay stage. A ``LANE_CTRL`` write
reaches it 3 cycles after the register core executes the write, which is
before the write's response leaves on the AXI4-Lite port, so a
``CTRL.ARM`` written after that response is served with the new enables.

6.3 Aligned stream
------------------

``trc_valid`` high means that field ``i`` of ``trc_data`` and ``trc_start[i]``
hold the next stored word of logical lane ``i``. Reversal maps physical lane
``15 - i`` to field ``i``. Lanes with ``RX_EN`` = 0 carry undefined data.
A change of reversal written while the stream runs moves every field to the
new mapping at one word, at most 12 cycles after the write's response.

The latest lane's word reaches ``trc_data`` 8 cycles after it was on
``phy_rx_data``, so the bound of 10 cycles is met with 2 to spare. The read
pointers are loaded 3 cycles after the last marker flag leaves its
partition, which is 5 cycles after the latest marker was at the pins, and
the marker words reach ``trc_data`` 3 cycles after that. A bench measures
``rx_latency_cycles`` at the pins and derives ``align_load_cycles`` as the
first marker's latency less those 5 fixed cycles.

7 Resets and the register bridge
================================

``rst_n`` resets the core domain: every register of section 8 but the
seeds returns to its reset value, transmit stops, the alignment is lost,
counters and signatures reset, and the error log's pointer and drop counts
clear. When ``rst_n`` falls in cycle ``c``, ``phy_tx_valid`` and
``trc_valid`` may stay high in cycles ``c + 1`` and ``c + 2`` and are low
from cycle ``c + 3``. The SRAMs keep
their contents. ``aresetn`` resets the AXI4-Lite slave alone.

The core domain leaves reset in one cycle everywhere. When ``rst_n`` rises
in cycle ``c``, the receive checkers take the words on ``phy_rx_*`` from
cycle ``c + 4`` on, and the words before it are not received.

``axi_awready``, ``axi_wready`` and ``axi_arready`` change only at rising
``aclk`` edges. They are low from the first rising ``aclk`` edge after
either reset asserts until the third rising ``aclk`` edge after the later
of the two releases, at which they rise, so an access offered in the first
``aclk`` cycle after the release is taken at the fourth edge. A transfer
that has been accepted when the core domain enters reset completes with
SLVERR, and such a write may have been done. A reset of the AXI4-Lite
domain alone drops any response from before it: the slave's outputs reset,
and the core side finishes its access without a response. A write that
reached the core before ``aresetn`` took effect may have been done.

``aclk`` edges fall on ``clk`` edges (section 2.1), so the cycles below are
``clk`` cycles counted from a rising ``aclk`` edge: cycle ``n`` after an
edge is the one that begins with the nth rising ``clk`` edge after it. With
no other access in progress, the register core executes a write to a global
register in the cycle that begins 4 cycles after the rising ``aclk`` edge at
which the slave has both its AW and its W transfer, and ``axi_bvalid``
rises 6 cycles after that edge. It executes a write to a lane register in
the same cycle if the seed loader is idle (``STATUS.LOADER_BUSY`` = 0),
and otherwise in the first later cycle in which the loader is idle. A
read of a global register returns the value that the register has in the
cycle that begins 5 cycles after the rising ``aclk`` edge of its AR
transfer, and ``axi_rvalid`` rises 8 cycles after that edge. The fields
that the alignment search holds (``STATUS`` bits 1, 2 and 4,
``ALIGN_ERROR`` and ``SKEW``) are read one cycle earlier, in the cycle
that begins 4 cycles after the edge. The responses to accesses to the lane
registers, the payload and the error log come with a free latency.

So ``phy_tx_valid`` of an enabled lane with a start delay of 0 rises in
the cycle that begins 11 cycles after the handshake of the ``CTRL`` write
that sets ``TX_RUN`` (section 4.1). After the write that clears
``TX_RUN``, a ``STATUS`` read whose AR transfer is taken 34 cycles after
that write's handshake returns ``TX_BUSY`` = 1, and one taken 36 cycles
after it returns 0.

8 Registers
===========

8.1 Map
-------

Addresses are byte addresses on 32-bit words. Bits that no field names
read 0 and ignore writes. Only full-word writes
(``axi_wstrb`` = ``4'hF``) are taken; any other write, and an access to an
address not listed or not word aligned, completes with SLVERR and changes
nothing. A write to a read-only register or to the log window completes with
OKAY and changes nothing. Reads and
writes are done one at a time. When a write and a read are both waiting in
the same cycle, the write goes first. A write is taken only once the
response of the write before it has been accepted, and a read likewise, so
a write held back by an unaccepted write response is not waiting, and a
read offered meanwhile goes first.

===============  ==============================================
Address          Region
===============  ==============================================
``0x0000`                       global registers (section 8.2)
``0x4000`                       lane quad ``q`` at ``0x4000 + 0x1000*q``,
                 lane ``j`` at ``+ 0x100*j`` (section 8.3)
``0x8000`                       payload, row ``r``, logical lane ``n`` at
                 ``0x8000 + 64*r + 4*n``
``0xC000`                       error log, record ``m``, low word at
                 ``0xC000 + 8*m``, high word at ``+ 4``
===============  ==============================================

8.2 Global registers
--------------------

=========  ===================  ==============  ======================================
Offset     Name                 Reset           Fields
=========  ===================  ==============  ======================================
``0x000``  ``ID``               ``54485043``    read only
``0x004``  ``CTRL``             0               0 ``TX_RUN``; 1 ``ARM`` (write 1,
                                                reads 0); 4 ``REV_OVERRIDE``;
                                                5 ``REV_VALUE``
``0x008``  ``STATUS``           0               0 ``TX_BUSY``; 1 ``ALIGNED``;
                                                2 ``ALIGN_ERROR``; 3 ``REVERSED``;
                                                4 ``SEARCHING``; 5 ``LOADER_BUSY``;
                                                read only
``0x00C``  ``PAY_LEN``          255             7:0 rows less one
``0x010``  ``ALIGN_TIMEOUT``    1024            15:0 cycles
``0x014``  ``ALIGN_ERROR``      0               2:0 causes (section 6.2), write 1
                                                to clear
``0x018``  ``LOG_PTR``          0               7:0 next record; 8 wrapped; read
                                                only
``0x01C``  ``LOG_DROPPED``      0               31:0 dropped records, saturating;
                                                write clears
``0x020``  ``TIME_LO``          0               timestamp bits 31:0, read only
``0x024``  ``TIME_HI``          0               timestamp bits 39:32, read only
``0x080``  ``SEED[n]``          section 3.3     22:0 seed of logical lane ``n`` at
                                                ``0x080 + 4n``
``0x0C0``  ``SKEW[i]``          0               8:0 skew of physical lane ``i`` at
                                                ``0x0C0 + 4i``, read only
=========  ===================  ==============  ======================================

``STATUS.TX_BUSY`` follows section 4.1. ``PAY_LEN`` must be written only
while ``STATUS.TX_BUSY`` is clear, because the row pointer wraps when it
equals ``PAY_LEN``.

A write to ``SEED`` or a change of reversal starts the seed loader, which
writes ``SEED`` and ``ALT_SEED`` of all sixteen lanes over the register bus
(``STATUS.LOADER_BUSY``). Accesses to the lane registers wait while it runs.
A ``SEED`` write or a change of reversal while it runs starts another run
after it, so the lanes end with the last values. The loader also runs once
after reset.

The timestamp counts ``clk`` cycles from reset and wraps at 2^40.
``TIME_HI`` returns the bits of the value sampled by the last read of
``TIME_LO``.

8.3 Lane registers
------------------

=========  ===================  ==============  ======================================
Offset     Name                 Reset           Fields
=========  ===================  ==============  ======================================
``0x00``   ``LANE_CTRL``        3               0 ``TX_EN``; 1 ``RX_EN``;
                                                15:8 ``START_DELAY``
``0x04``   ``SEED``             none            22:0 seed of this physical lane,
                                                written by the loader after reset
``0x08``   ``ALT_SEED``         none            22:0 section 5.4, written by the
                                                loader after reset
``0x0C``   ``SKP_CTRL``         see fields      15:0 ``SKP_BLOCKS`` (reset 370);
                                                18:16 ``SKP_LEN`` words (reset 4,
                                                values 2 to 6 are legal)
``0x10``   ``RX_SKP_MAX``       375             15:0 data blocks
``0x14``   ``LANE_STATUS``      0               4:0 lane number; 5 lane number
                                                valid (until reset); 6 marker
                                                taken (until the arm falls); 7 queue
                                                overflow (until the next arm); 8 in
                                                data stream; read only
``0x18``   ``SIGNATURE``        ``FFFFFFFF``    write sets ``FFFFFFFF``
``0x1C``   ``EVENT_SEL``        ``0x876``       4 bits a counter (counter n selects
                                                code 6 + n at reset)
``0x20``   ``COUNT[n]``         0               counter ``n`` at ``0x20 + 4n``, write
                                                clears
``0x40``   ``LOG_LOST``         0               15:0 records dropped in the
                                                partition, saturating, write clears
=========  ===================  ==============  ======================================

``LOG_DROPPED`` counts the records that the top dropped, and ``LOG_LOST``
those that a partition dropped. When a write clears either count in the
cycle of a drop the write wins, and that drop is not counted.

8.4 Payload and error log
-------------------------

The payload is held in four SRAMs, SRAM ``k`` holding logical lanes 4k to
4k+3, one word a lane in each of 256 rows. A write to a payload word while
``STATUS.TX_BUSY`` is 1 completes with SLVERR and changes nothing, and so
does a read. While transmit is stopped a write reads the row, merges the
word and writes the row back.

The error log is a ring of 256 records of 64 bits. A record holds the
timestamp of the cycle in which its partition gave it at the ``log_`` port
in bits 63 to 24,
the physical lane in bits 23 to 20, the event code in bits 19 to 16 and the
detail in bits 15 to 0. ``LOG_PTR`` is the index of the next record to be
written, and its bit 8 is set once the ring has wrapped. The log takes at
most one record a cycle from the four partitions together. When several
partitions give a record in one cycle, the lowest-numbered partition's is
kept and the others are dropped and counted. A host read of the log and a
record write share the SRAM in a fixed order: host reads use odd cycles of
the timestamp and record writes even ones. Two records can wait for their
cycle. A record that arrives while two wait is dropped, unless it arrives
in a cycle in which a record is written, since the write frees a place
first. No record is written in the cycle in which it arrives.

9 Clocks and integration
========================

``clk`` enters on the south edge between ``u_quad1`` and ``u_quad2``, and
``aclk`` on the west edge. The register bridge between the two is timed as
synchronous, so the clock source must keep the skew between ``clk`` and
``aclk`` at the pins within 20 ps. The constraints add this skew to the
uncertainty of every path between the two clocks.
