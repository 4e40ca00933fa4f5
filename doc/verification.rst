.. ===========================================================================
.. verification.rst : Treehopper-PCS testbench, runs and results
.. ===========================================================================

==================================
Treehopper-PCS verification
==================================

1 Testbench
===========

The design is verified at the top level by one self-checking testbench,
``treehopper_tb``, written from the interface document and the plan. It
drives the pins of ``treehopper`` alone and does not reach inside it. Each
run is chosen by a plusarg (``+test=NAME``), prints ``BENCH PASS`` as its
last line when nothing failed, and stops at a watchdog of 200,000 cycles.
The same bench serves the partition's sign-off, which runs it with the four
``lane_quad`` instances in place.

The reference model (``treehopper_model_pkg``) is written from the same
documents. It holds a lane generator that predicts every transmit lane word
for word and, with its own options, serves as the link partner on the
receive pins. It also holds the receive checker of each lane (events,
counters, CRC-32 signature, lane numbers), the aligner that predicts every
word of the aligned stream, and the error log with its arbitration between
lanes and partitions. The scrambler and CRC tables are built from their
serial definitions and compared with them at the start of every run.

The bench checks the following in every cycle of every run:

* every word of every transmit lane against the model, and the stop
  sequence against one stop cycle that must explain all sixteen lanes
* every word of the aligned stream against the words received on the
  pins, with the latest lane at 8 cycles and ``trc_valid`` high in each
  cycle in which every enabled lane holds a word 8 cycles old
* the choice of the marker SKP against the quiet window after the arm
* no unknown bit on ``phy_tx_*``, ``trc_*`` or an AXI4-Lite response
* every AXI4-Lite response that the host has not yet taken, which must
  stay valid and unchanged until it is taken or ``aresetn`` drops it

Registers, counters, signatures, skews and log records are read back over
AXI4-Lite at the points named in section 2.

2 Runs
======

The bench has eleven runs of 960 to 42,000 cycles each. The following
table lists what each run drives and what it checks beyond the per-cycle
checks of section 1.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Stimulus
     - Checks
   * - ``workload``
     - all 16 lanes looped back from transmit to receive, start delays
       spread over 0 to 210 cycles, 48 payload rows
     - block throughput in both directions over 2,048 cycles, latency of the
       latest lane, read pointer load time, skews, counters, signatures,
       ``LOG_PTR``
   * - ``skew``
     - loop-back with all 16 start delays different, 0 to 255 cycles, then
       a stop 30 cycles after the first lane started, which finds 13 lanes
       in their start delays
     - skews, signatures, three event selections, one stop cycle that
       explains every lane, the lanes in their delays idle at once
   * - ``gaps``
     - link partner with ``valid`` gaps of 1 to 16 cycles between blocks,
       gaps inside data blocks and SKPs, SKPs of 4 to 6 words on the latest
       lane
     - aligned stream through the gaps, block-gap counts
   * - ``skp``
     - first, lane 0 sending from its reset seed with a zero payload, and
       all 16 lanes receiving a partner stream with EDS before each of 8
       SKPs (``+test=scrambler`` runs this part alone); then received SKPs
       of 2 to 6 words and SKPs cut short, transmitted ``SKP_LEN`` and
       ``SKP_BLOCKS`` inside and outside their legal ranges
     - lane 0's first data word against ``06C62675`` (interface document,
       section 3.3), no event 10 or 11 and one SKP count for each SKP on
       every lane, signatures; alignment and stream across unequal SKPs,
       nearest legal settings
   * - ``limit``
     - delays 0 and 255 both ways round, a silent lane, a disabled lane, a
       SKP interval of 404 cycles, skews of 261 and 260 cycles with 2-word
       SKPs, and gaps on the early and late lanes at 260
     - each ``ALIGN_ERROR`` cause alone and its timing, overflow status,
       counts and records of the overflowing lanes alone, no loss at 260
   * - ``arm``
     - arms at 20 points across the SKP interval, loop-back with skew;
       SKPs that end gaps of 252 and 255 quiet cycles, with a third lane
       group at a skew of 257; lanes 35 cycles apart, which leave no quiet
       window, with one lane's interval cut to 404 cycles after the arm;
       lane 9's ``RX_EN`` set with the response just before one of its
       SKPs and later cleared, each time with ``CTRL.ARM`` written in the
       first ``aclk`` cycle after the response
     - marker choice and skews after every arm; the arm withdrawn in the
       gap (no marker left, search still waiting) and the alignment on the
       SKP after the next quiet window; ``ALIGN_ERROR`` bit 2 alone while
       waiting, not before the short interval ends; the newly enabled lane's
       SKP counted in the quiet window; no wait for the disabled lane
   * - ``resets``
     - ``aresetn`` alone right after a read was taken and while a read waits
       in the core for the seed loader, ``rst_n`` alone during a read and
       during a write, traffic in progress; data blocks and SKPs from the
       link partner after the core reset and before any EIEOS; four more
       core resets, each released while every lane starts a block with sync
       header ``00`` every fourth cycle in the same cycles, the blocks'
       phase moved by one cycle from one release to the next; both resets
       together in loop-back traffic, released in one cycle
     - ready outputs low from the first ``aclk`` edge after each reset
       asserts, SLVERR for a transfer caught by a core reset, no stale
       response after an AXI4-Lite reset, first access after each release
       taken on the fourth ``aclk`` edge, reset values,
       seeds kept over one domain's reset and back to their defaults after
       both, core registers unchanged by an AXI4-Lite reset,
       signatures from the descramblers' all-zero state. The model takes
       the receive pins again from the fourth cycle after ``rst_n`` rises
       (interface document, section 7), so after every core release the
       counters, signatures, ``LANE_STATUS``, ``LOG_LOST``, ``LOG_PTR``,
       ``LOG_DROPPED`` and the first 8 log records are compared with it,
       and the transmit and trace outputs from that cycle on
   * - ``errors``
     - every event kind on every lane from the link partner: illegal sync
       headers, ordered sets one bit from a known kind, bad and long SKPs,
       SKP LFSR errors (one of them with a set state), no EDS before SKP 5,
       interval errors, gaps, a burst that wraps the log, counter and
       signature writes racing events, drop counts cleared during traffic,
       a length and an LFSR error in one cycle on lane 2; the run lasts
       until every lane has received SKP 5
     - counters, signatures, one latency that explains every racing clear,
       records in the log as they are written and after the wrap,
       ``LOG_LOST``, ``LOG_DROPPED``, read-only log window; event 11 once on
       every lane, every counter that selects it at exactly 1, and every
       record of event 11 in the log; records that met in a lane, in a
       partition and at the log
   * - ``reversal``
     - a TS1 with the mirror lane's number cut short after 1 to 3 words by a
       data block whose words 1 to 3 descramble to the identifier, training
       sets scrambled with neither seed or with a broken identifier, a
       reversed partner, transmit reversal looped back, the override
     - lane numbers, none from a training set cut short,
       ``STATUS.REVERSED``, seeds and alternate seeds after each change,
       stream and signatures with reversal
   * - ``registers``
     - every read-write field, refused accesses, a write and a read in one
       cycle, payload writes while stopped and while running, a start delay
       and transmit enable written while transmit runs, a start written
       while the lanes stop, reversal and arm during traffic
     - reset values, SLVERR cases, write first, payload read-modify-write,
       start delay and enable kept until the next start, the start
       ignored, every counter cleared by its own write, ``TIME_LO`` and
       ``TIME_HI``
   * - ``host``
     - write and read responses held by the host for 60 and about 100 ``aclk``
       cycles with a read, a write and a second read queued behind them; a
       write and a read of one register offered together behind a held
       write response; ``aresetn`` with both responses held; ``rst_n`` with
       a write response held and with a read response held
     - held responses unchanged until taken, order and values of the queued
       requests, the read of the register ahead of the held write and with
       the old value, both responses dropped by the AXI4-Lite reset with the
       write done, held responses kept through a core reset, a read or a
       write in the first cycle after each reset taken on the fourth
       ``aclk`` edge

The model's scrambler is the PCI Express register of interface section
3.3, written bit-serially from that text. Against the sources before the
scrambler was repaired (commit ``d55e512``), the scrambler checks stop at
their first word::

  BENCH FAIL scrambler: lane 0 first data word after EIEOS and SDS is 6954E777, expected 06C62675 (seed 1DBFBC, zero payload)

Interface section 7 has a bench of its own, ``tests/cases/reset_skew_tb.sv``
(``make bench-reset-skew``, run by the continuous integration), because it
reaches inside the design, which the sign-off bench may not. Its reset
cases delay the core reset as the slave's request issue and completion
read it (``core_rst_request_n``), or the AXI4-Lite reset as the register
core's response and drop flags read it (``axi_rst_response_n``), by 200 ps
against the other readers. ``rst_n`` then falls 100 ps before the ``aclk``
edge at which a held write or read issues, and ``aresetn`` 100 ps before
the ``clk`` edge after the register core raised a response. The bench
checks one SLVERR response, and no other, for the transfer caught by the
core reset, the first read after the AXI4-Lite reset against its own
register, ready changes at rising ``aclk`` edges only, and without the
delay the ready latencies and the seed window of interface sections 3.3
and 7. On the sources of commit ``d55e512`` these cases miss: a second
write and read response, readies that fall 1.7 ns after an ``aclk`` edge,
and the ID word returned for a read of ``PAY_LEN``; the access timing
cases below give the same figures there as on the present sources.

Its access timing cases hold the register bridge to interface section 7
with no reset: the write that starts and the write that stops transmit in
each of three orders (AW and W together, AW first, W first), the cycle in
which the register core executes them (``global_write``), ``axi_bvalid``
and the first ``phy_tx_valid``; ``STATUS`` reads taken 32, 34, 36 and 38
cycles after the stopping write, with ``axi_rvalid`` and ``TX_BUSY``
against section 4.1; four ``TIME_LO`` reads against the timestamp of each
cycle; a ``LANE_CTRL`` write with the seed loader idle and one during a
loader run (``host_issue``); and two ``ALIGN_ERROR`` reads whose bit 2 is
set by two SKPs on receive lane 0 in the cycle that begins 5 and 4 cycles
after the AR transfer. At commit ``cdd2ded`` every check of the bench
passes (``BENCH PASS``), and the figures it prints are those of interface
section 7. With the ``GATHER`` capture of ``reg_core`` moved to
``EXECUTE`` the bench misses the ``STATUS`` read at 36 cycles, all four
``TIME_LO`` reads and the ``ALIGN_ERROR`` read at 4 cycles; with the
alignment search's read word made combinational it misses the
``ALIGN_ERROR`` read at 5 cycles (each edit in the sources for that run
alone).

3 Results
=========

The figures below come from the sign-off command's function checks. Those
of the present bench on the repaired design are from record run r8 (commit
``fc5af34``, runs s14 and ts15, and at ``64c7cd6`` es10 and tes12). Those
of release 1.2 are from record run r6 (commit ``0fe0a57``, runs s12, ts13,
es7 and tes9), which release run r7 (commit ``8235e2c``) gave again figure
for figure, and from ``--only mutants`` runs of the same bench; the earlier
ones name their runs. Each sign-off folder holds its ``report.json``, the
uncovered lines and ``mutants/mutants.csv``.

3.1 Bench runs
--------------

Every run passes in RTL simulation, in 21.5 s of CPU for all eleven. The
present bench, which adds the event 11 checks of ``test=errors`` and the
releases under traffic of ``test=resets`` (commit ``5eb9541``), passes all
eleven runs in RTL simulation as well. Release run r3 (commit ``c76532a``)
ran the present bench through the sign-off command at both levels: every
run passed in RTL simulation and on the netlists (``gatesim`` 22 of 22
items at each level), and its coverage and mutant figures are those of
the tables below, the same as those of the bench of commit ``7672904``.
On the patched copy of the ECO the same runs and the ``eco`` run passed
(``gatesim`` 24 of 24 items at each ECO level). Record run r4 of release
1.1 (commit ``96dbcbf``), whose netlists come from the new layout flow,
gave the same: every run passed in RTL simulation and on the netlists
(``gatesim`` 22 of 22 at each level), with the coverage and mutant
figures below. The present bench adds the checks of section 3.4 (commit
``6c4892b``) and a reset run that follows the model through every release.
Its eleven runs pass in RTL simulation, of which ``test=resets`` takes 1.7
s (38,848 cycles, against 0.9 s and 19,726 cycles before). In record run
r6 every run passed in RTL simulation and on the netlists at both levels
(``gatesim`` 22 of 22 items at each closed level, 24 of 24 at each ECO
level, with the ``eco`` run), and the coverage and mutant figures of the
tables below stood unchanged. In record run r8 every run passed in RTL
simulation and on the netlists of the repaired design at both levels
(``gatesim`` 22 of 22 items at each closed level and 24 of 24 at the partition ECO level, with the ``eco`` run). The check of SKP settings written while
transmit runs is a listed miss (section 4.2). The workload run gives the
following figures.

=============================  ==============  ==============
Figure                         Measured        Target
=============================  ==============  ==============
``bench_tx_block_gbps``        576.000 Gb/s    576 Gb/s
``bench_rx_block_gbps``        576.000 Gb/s    576 Gb/s
``bench_rx_latency_cycles``    8               10 at most
``bench_align_load_cycles``    3               7 at most
=============================  ==============  ==============

3.2 Coverage
------------

All eleven runs together reach the following line and branch coverage of
the repaired RTL, against the bar of 90% for each (record run r8, runs s14
and ts15; release 1.2's RTL gave 1,262 of 1,270 lines and 557 of 565
branches at the top in record run r6). On the patched copy the partition reaches 99.3% and 97.6%, and the
top 99.4% and 98.6% (runs es4 and tes6).

=============  =======================  =======================
Level          Lines                    Branches
=============  =======================  =======================
top            99.4% (1,271 of 1,279)   98.6% (561 of 569)
partition      99.3% (544 of 548)       97.5% (237 of 243)
=============  =======================  =======================

The bench of commit ``be8a15a`` reached 98.9% of lines and 97.7% of
branches at the top, and 98.9% and 97.1% in the partition, on the RTL
before the receive-enable relay.

3.3 Mutants
-----------

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, from a fixed seed. At the partition level the mutants
lie in ``u_quad0``, run in place in the top. The table gives the mutants
caught by three benches on the same draws, against the bars of 26 of 30
and 14 of 20: that of commit ``b53a684``, that of releases 1.0 and 1.1
(release run r5), and the present one with the checks of section 3.4 and
the reset run that follows the model. The present bench was run as
``signoff run signoff/NAME.toml --only mutants`` into
``build/so_mut_top2`` and ``build/so_mut_lq`` at commit ``bd22645``.

=======================  ==============  ==============
Level, bench             All modules     Control logic
=======================  ==============  ==============
top, ``b53a684``         28 of 30        19 of 20
top, release 1.1         29 of 30        19 of 20
top, release 1.2         29 of 30        19 of 20
top, repaired (r8)       27 of 30        19 of 20
partition, ``b53a684``   28 of 30        18 of 20
partition, release 1.1   28 of 30        19 of 20
partition, release 1.2   28 of 30        19 of 20
partition, repaired (r8) 29 of 30        19 of 20
=======================  ==============  ==============

The repair changed the text of the expressions that the draw reads, so
record run r8 drew other mutants in places: at the top, number 20 now
inverts the test-mode input of the AXI4-Lite reset's ``clk`` synchronizer
and number 24 one bit of a deskew tag comparator, and both survive
(section 4.1); in the partition, number 31 no longer survives.

The present bench draws the same 51 mutants at each level as release run
r5 and gives each the same verdict, so the survivors of section 4.1 are
unchanged. The run that catches a mutant first moved for 4 mutants at
the top and 26 in the partition. The ECO's patched copy catches 29 of
30 and 19 of 20 at each level (release run r5, runs es6 and tes8).
A mutant that a proof shows to change no output is replaced by the check,
one at the top and two in the partition. The mutants that the bench of
release 1.0 caught beyond that of commit ``b53a684`` are listed below.

.. list-table:: Mutants caught since commit b53a684
   :header-rows: 1
   :widths: 12 40 14 34

   * - Level, No.
     - Change
     - Run
     - Stimulus that shows it
   * - top, 25
     - bit 6 of the reset value of lane 10's descrambler
     - ``resets``
     - data blocks and SKPs after a core reset and before any EIEOS
   * - partition, 96
     - training-set identifier check running on blocks of every kind but SKP
     - ``reversal``
     - a TS1 cut short by a data block whose words 1 to 3 descramble to
       the identifier

3.4 Requests that meet
----------------------

The interface document gives the outcome, or says that the order is free,
wherever two requests can meet on one address or resource. The following
table lists each such place with the run and the check that assert it.
Sections are those of the interface document, and a check is named by the
message that it prints when it fails.

.. list-table:: Requests that meet and their checks
   :header-rows: 1
   :widths: 26 30 44

   * - Place
     - Outcome
     - Run and check
   * - A write and a read waiting in the same cycle
     - The write goes first (8.1)
     - ``registers``: the read offered with a write of ``PAY_LEN`` must
       return the new value ("read beside a write")
   * - A read offered while a write waits behind an unaccepted write
       response
     - The read goes first and returns the old value (8.1)
     - ``host``: the read must return 3333, not the 4444 offered with it
       ("read offered beside a write held back by a write response")
   * - A request offered while the response of the one before it is held
     - Taken once the response is accepted, in the order of 8.1 (8.1)
     - ``host``: "write queued behind the held write response", "read
       queued behind the held write response" and "ALIGN_TIMEOUT after the
       queued write"
   * - A lane register access while the seed loader runs
     - The access waits for the loader (8.2)
     - ``resets``: a lane read that waits for the loader must return the
       register ("lane 3 SKP_CTRL read after an AXI4-Lite reset cut a read
       short")
   * - A ``SEED`` write while the seed loader runs
     - Another run follows, and the lanes end with the last values (8.2)
     - ``registers``: sixteen ``SEED`` writes back to back, then every
       lane's "SEED" and "ALT_SEED"
   * - A counter clear and its event in one cycle
     - The clear wins (5.2)
     - ``errors``: one latency must explain the clears of four lanes
       ("no single latency explains the counters cleared during traffic"),
       and exactly one lane has a block start in its clear's cycle
   * - A ``SIGNATURE`` write and a data word in one cycle
     - The write wins, and the signature starts with the next word (5.2)
     - ``errors``: one latency must explain the writes of four lanes ("no
       single latency explains the signatures set during traffic"). A word
       arrives in every cycle of a data block, so every write meets one.
   * - A ``LOG_LOST`` write and a record dropped in the partition
     - The write wins (8.3)
     - ``errors``: lane 5's count cleared during traffic must hold the
       drops after the clear alone ("lane 5 LOG_LOST")
   * - A ``LOG_DROPPED`` write and a record dropped at the top
     - The write wins (8.3)
     - ``errors``: the count cleared during traffic must hold the drops
       after the clear alone ("LOG_DROPPED")
   * - An ``ALIGN_ERROR`` clear and a new cause
     - The cause wins (6.2)
     - ``arm``: bits cleared while the search waits, then the interval
       cause ("ALIGN_ERROR before the short interval", then 0x4 alone)
   * - Records of one lane in one cycle
     - An overflow record first, else the lowest code (5.1)
     - ``errors``: lane 2's SKP 0 has 7 words and a set state, so its
       length and LFSR errors meet; every record read back from the log
       ("log record ... is lane"), "lane 2 LOG_LOST", and records that met
       in a lane at least once ("no records met in a lane, in a partition
       or at the log")
   * - Records of several lanes of one partition in one cycle
     - An overflow record first, else the lowest lane (5.3)
     - ``errors``: lanes 4 and 5 start together; every record read back,
       "lane 5 LOG_LOST", and records that met in a partition at least
       once
   * - Records of several partitions in one cycle
     - The lowest partition's is kept (8.4)
     - ``errors``: lanes 8 and 12 start together; every record read back,
       "LOG_DROPPED", and records that met at the log at least once
   * - A host read of the log and a record write
     - Fixed cycles for each, one record may wait (8.4)
     - ``errors``: records read while others are written, against the
       model and within the timestamp window ("log record ... timestamp")
   * - A payload access while transmit runs
     - SLVERR, and nothing changes (8.4)
     - ``registers``: "write of ... expected SLVERR", the same for a read,
       and "payload word written while busy"
   * - ``START_DELAY`` and ``TX_EN`` written while transmit runs
     - Taken at the next start (4.1)
     - ``registers``: lane 3's ``LANE_CTRL`` written with another start
       delay and ``TX_EN`` = 0 while it sends; the transmit check of every
       cycle and the stop fit ("no stop cycle explains the lanes' stop
       sequences")
   * - ``SKP_CTRL`` written while transmit runs
     - Takes effect in the interval under way, and must be written only
       while ``TX_BUSY`` is clear (4.1, erratum E1)
     - Listed miss (section 4.2): ``make bench-erratum-e1`` runs
       ``registers`` with ``+skp_settings_at_start`` and requires lane 3's
       transmit check to fail, since the check holds the lane to the
       settings of its start
   * - A start written while the lanes stop
     - Ignored, and ``TX_RUN`` reads 0 (4.1)
     - ``registers``: "CTRL.TX_RUN after a start written while the lanes
       stop", and no lane sends after the stop ("sends ... while transmit
       is stopped")
   * - A stop and lanes still in their start delays
     - Those lanes go idle at once, the others at their next data block
       (4.1)
     - ``skew``: the stop fit and "only ... lanes were in their start
       delays at the stop"
   * - A ``CTRL.ARM`` write while the stream runs or the search waits
     - The stream stops within 8 cycles and a new search starts (6.2)
     - ``arm`` and ``registers``: "trc_valid high after a new arm with no
       word of the old stream due", in every cycle
   * - An arm and a SKP already on its way
     - The arm is withdrawn, and the search waits again (6.2)
     - ``arm``: "lane 2 keeps a marker taken after a SKP ended a gap" and
       "alignment after a gap ... expected SKP 2"
   * - An ``RX_EN`` change and received traffic
     - Taken by the lane before the write's response, and by the search 3
       cycles after the core executes the write, also before the response.
       Which words just before the response the lane still takes is free
       (5.1, 6.2)
     - ``arm``: lane 9 enabled just before one of its SKPs, which the search
       must count ("lane 9's marker at cycle ..., expected its SKP after
       the next quiet window")
   * - A reversal change and the aligned stream
     - Every field moves at one word, within 12 cycles of the response
       (6.3)
     - ``registers``: "aligned stream did not follow the reversal change",
       and the field check of every cycle
   * - ``aln_go`` and ``aln_read`` of a partition in one cycle
     - The read takes the word at the loaded pointer (2.3)
     - ``workload`` and every aligned run: the marker words first on
       ``trc_data`` ("latest marker reached trc ... expected 8")
   * - A core reset and a transfer already taken
     - The transfer completes with SLVERR (7)
     - ``resets``: "read caught by a core reset" and "write caught by a
       core reset"
   * - An AXI4-Lite reset and held responses
     - Both responses are dropped, and a write that reached the core may
       have been done (7)
     - ``host``: "a held response stays valid an aclk cycle into the
       AXI4-Lite reset" and "ALIGN_TIMEOUT written before the AXI4-Lite
       reset"
   * - A core reset and a held response
     - The response stays until taken (7)
     - ``host``: "write response held over a core reset" and "read response
       held over a core reset"

Two meetings are not supported and have no check: a change of reversal
while transmit runs, which breaks the stream (4.3), and an ``RX_EN`` change
during an alignment (6.2).

4 Listed misses and weaknesses
==============================

4.1 Surviving mutants
---------------------

The following mutants of the fixed draws survive the bench. Each changes
nothing that a run of reasonable length can show at the pins, or only
behaviour that the pins cannot reach. The numbers are those of the mutant
check at each level.

.. list-table:: Surviving mutants and their reasons
   :header-rows: 1
   :widths: 10 30 60

   * - Level, No.
     - Change
     - Reason
   * - top, 22
     - ``clk`` inverted at ``wclk`` of one deskew SRAM
     - The write lands at the falling edge, half a cycle before its time,
       with the write inputs of the next rising edge. A read sees the
       difference only at an entry written in the same cycle, which the
       buffer does not allow (plan section 4.3), so a zero-delay simulation
       cannot show it. Timing sign-off judges the clock pin.
   * - top, 20 (r8)
     - pin ``A2`` of ``u_axi_reset_clk.u_bypass`` takes ``aresetn``
       inverted
     - ``A2`` is the synchronizer's bypass, which acts only while
       ``test_mode`` is 1. The bench runs the functional mode with
       ``test_mode`` at 0, as the sign-off bench must; the scan shift check
       holds the reset pins constant.
   * - top, 24 (r8)
     - bit 2 of one write-pointer comparator of lane 0's deskew tag group 1
       inverted, so a word's sync and start go to the slot 4 entries away
     - Entries 4 apart hold the same position in a 4-word block, so their
       tags agree unless a SKP, stored as two words, lies between them in
       that group of lane 0 of ``u_quad0`` while the stream reads it. No
       run checks that case; it was reasoned, not simulated.
   * - top, 99
     - ``TIME_HI`` sampled whenever the last global access was ``TIME_LO``
     - The sampled bits 39 to 32 change only every 2^32 cycles (3.8 s), so a
       difference between the read of ``TIME_LO`` and the next access takes
       billions of cycles to reach.
   * - partition, 1
     - bit 31 of a counter's increment stuck at 0
     - Bit 31 is set only after 2^31 events, and a write can only clear a
       counter.
   * - partition, 31 (release 1.2)
     - read pointer loaded by ``aln_go`` on a lane without a marker
     - ``aln_go`` comes only when every enabled lane has its marker, so only
       a disabled lane takes the extra load. Its pointer is never read
       while it is disabled, and the fall of ``aln_arm`` at the next arm
       clears the load before the lane, enabled again, can take a marker.
   * - partition, 95
     - overflow queue count not cleared by the reset itself
     - The reset also clears the marker, and the queue count follows one
       cycle later. The partition's reset lasts at least two cycles, because
       it leaves the top's synchronizer and two flop stages.

4.2 Weaknesses
--------------

The following parts of the specification are not checked, or are checked
more thinly than the rest.

* Saturation of the event counters at ``FFFFFFFF``, of ``LOG_DROPPED`` and
  of the 16-bit ``LOG_LOST``, and the timestamp's wrap at 2^40, need more
  events or cycles than any run can give.
* Eight branches stay unreached at the top and six in the partition (the
  coverage check's lists of uncovered lines). At the top five are
  saturations: the event counters, ``LOG_LOST``, ``LOG_DROPPED``, the
  transmit block count, and the SKP length count at 15 words, which a SKP
  of 16 words or more would reach. The partition has the same but
  ``LOG_DROPPED``. Two at the top are ``default`` arms that no state code
  reaches, one of them in the partition. The last at each level is the
  load of a read pointer by ``aln_go`` in a cycle without a read, which
  the pins cannot produce.
  The search raises ``aln_read`` in every cycle in which it raises
  ``aln_go``, because the go cycle reads the latest lane's marker word
  (plan section 3.2), and every enabled lane holds its marker word by
  then. Only a bench of the partition alone could drive it, and mutant 31
  of the partition rests on the same branch.
* The transmitter reads ``SKP_BLOCKS`` and ``SKP_LEN`` in every block, as
  section 4.1 of the interface document now states, with the rule that
  ``SKP_CTRL`` is written only while ``STATUS.TX_BUSY`` is clear. Earlier
  text had them taken at the start (erratum E1). The check that holds
  lane 3 to the settings of its start stays in ``test=registers`` behind
  the plusarg ``+skp_settings_at_start`` as a listed miss, and ``make
  bench-erratum-e1`` requires it to fail (lane 3's transmit check at
  transmit word 118). Taking the settings at the start was built and laid
  out, and broke the power and clock insertion targets (record "Transmit
  SKP settings taken at the start"), so the sign-off runs carry the check
  without the plusarg.
* Only lane 0's first data word is compared with a value typed from the
  PCI Express specification. The other seven seeds and the rest of every
  stream are compared with the model, whose scrambler and seed table are
  written from the same text. Lanes ``n`` and ``n + 8`` share a seed, so a
  swap between them in the seed path shows only where their payloads
  differ.
* The bench of interface section 7 splits one group of readers from the
  rest, at one delay of 200 ps and one reset time a case. Skew between flops inside a
  group, metastability and glitches on the ready outputs are not
  simulated, and its latency figures come from simulation without cell
  delays. It reaches inside the design, so it counts for neither coverage
  nor mutants. Its access timing cases pin a read's cycle with ``TIME_LO``
  and ``ALIGN_ERROR`` reads alone; the cycle of the other global
  registers' reads (``SEED``, ``LOG_PTR``, ``LOG_DROPPED``, the reversal
  and loader bits) is stated from the RTL, the register core's capture in
  ``GATHER``, and the execution cycle is checked for ``CTRL`` and
  ``LANE_CTRL`` writes alone.
* The interface document gives no latency from a register write to its
  effect. A clear or a ``SIGNATURE`` write that meets an event in one cycle
  therefore looks at the pins like one that acts a cycle earlier, and
  ``test=errors`` asserts only that one latency explains every lane. The
  clears of ``LOG_LOST`` and ``LOG_DROPPED`` during traffic fall between
  drops, and no run clears an ``ALIGN_ERROR`` bit in the cycle of a new
  cause, so those three outcomes of section 3.4 are asserted away from the
  meeting cycle alone. That the ``SEED`` writes of ``test=registers`` meet
  a running loader rests on the loader's length, not on a check.
* A withdrawn arm changes the markers only when a lane lies 257 cycles or
  more behind the earliest. With skews of up to 256 cycles and SKP
  intervals above 512, every lane takes the same SKP whether or not the
  arm is withdrawn. ``test=arm`` therefore aligns a lane group at a skew
  of 257, which the buffer holds but which lies beyond the skews for which
  the interface promises one marker SKP. The withdrawal itself is also
  checked at the marker flag of ``LANE_STATUS``, which does not depend on
  the skew.
* The check of the receive enables' latency shows a set ``RX_EN`` that
  reaches the search late only if it comes after lane 9's SKP, one cycle
  after the write's response. A cleared ``RX_EN`` that comes late shows
  only as a missing alignment, because the partition itself stops
  reporting a disabled lane's SKPs and words.
* When ``RX_EN`` is set while a lane receives, the enable takes effect at
  a free point close to the write. The model follows the lane from the
  write on and its signature is set again after the traffic, so a lane's
  signature across the change is not checked.
* ``test=host`` runs without traffic. The resets in mid-traffic are those
  of ``test=resets``.
* The overflow queue at full is reached at one skew (260 cycles)
  with 2-word SKPs, and its behaviour with longer SKPs at that skew rests
  on the 261-cycle run alone.
* The fixed draws of 30 and 20 mutants at each level are the only ones
  judged. Other seeds have not been run.
* The releases under traffic of ``test=resets`` see only event 6, the
  selection of counter 0 after reset, and read back the first 8 records.
* The release cycle of the top's own ``clk`` units (registers, search,
  timestamp) is not checked at the pins. The first access after a core
  reset reaches them well after they have left reset, and ``TIME_LO`` is
  held to the log's timestamps, not to the release cycle.
* Event 11 is raised once a lane, at SKP 5 of ``test=errors``. Its record
  is read back for the 14 lanes whose record reaches the log, and the
  other two are counted in ``LOG_LOST`` and ``LOG_DROPPED``.

4.3 Fault entries
-----------------

The sign-off configurations of both levels list fault entries for the
release. Each one undoes one fix of the design review and names the bench
run that must fail with it. Three entries passed every run of the bench
of commit ``7672904``. Each of them was planted by hand in a copy of the
RTL, and the named run was built and run with the simulator at a period
of 0.889 ns. The table below gives the outcome with the present bench.

The sign-off command plants the entries only at a release, so record run
r8 did not. Each patch was applied without fuzz to the repaired sources
(commit ``fc5af34``, with ``held_write_first`` written again on the new
slave) and its named run was built and run with the simulator: all 15 top
entries and all 7 partition entries failed their run, and
``response_tag_ignored`` failed ``make check-axi-slave`` (26 of 53 checks
missed). ``reset_sync_bypassed``, for example, now shows as the first
access after the AXI4-Lite reset taken 4 ``clk`` cycles after the release
against 8.

.. list-table:: Fault entries that survived the bench of commit 7672904
   :header-rows: 1
   :widths: 22 10 10 58

   * - Entry
     - Level
     - Run
     - Present bench
   * - ``framing_unchecked`` (event 11 never raised)
     - partition
     - ``errors``
     - fails. The run used to stop at block 1,150 of lane 0, before SKP 5,
       the only SKP without EDS before it. It now runs to block 1,400, and
       the counters of event 11 on lanes 4, 5, 7, 8, 10, 11, 13 and 14 read
       0 against 1, ``LOG_PTR`` reads ``1BF`` against ``1CD`` and the log
       holds other records where those of event 11 are expected.
   * - ``reset_stage_skipped`` (partition 3 leaves reset one cycle early)
     - top
     - ``resets``
     - fails. On the fourth release under traffic a block starts in the
       cycle in which partition 3 alone is out of reset. Lanes 12 to 15
       count 7 sync header errors against the model's 6, lanes 13 to 15
       show 7 in ``LOG_LOST`` against 6 and ``LOG_PTR`` reads 7 against 6.
   * - ``response_tag_ignored`` (slave takes a response of any tag)
     - top
     - ``resets``
     - passes every run; the entry now names the slave's own bench
       (``make check-axi-slave``), see below.

The entry ``response_tag_ignored`` has no run that fails it, and no case
was found that shows it at the pins. With the tag ignored, the AXI4-Lite
slave would take a response left over from an earlier request, and three
parts of the design remove every such response before the slave can hold
a new request. In normal operation the core clears its response on the
first ``clk`` edge after the slave drops the request, while the slave
issues its next request on the following ``aclk`` edge at the earliest,
one ``clk`` cycle later, because ``aclk`` is ``clk`` divided by two. An
AXI4-Lite reset clears a response that the core holds, and the core's
drop flag, set while an access is in progress during that reset, keeps
the access's late response from being raised. A core reset clears the
response itself. The tag check only matters if ``aclk`` ran faster than
half of ``clk`` or the drop flag failed, neither of which the bench can
produce. That this holds in every state is reasoned, not proved.

The entry therefore names a bench of the slave alone,
``tests/cases/axi_slave_tb.sv`` (``make check-axi-slave``, run by the
continuous integration too), in which the bench plays the core. It holds
a response of the other tag for six cycles with a read, with a write and
with a read after an AXI4-Lite reset in flight, checks that no request
ends and no bus response comes, and then answers with the request's tag
and checks the response and the read data: 53 checks, all passing on the
design. With the fault's patch applied, 26 of the 53 miss and the run
prints ``FAIL axi slave tags``, which the entry expects.

The entry ``held_write_first`` has the slave take a write that waits
behind an unaccepted write response ahead of a read offered with it. With
its patch applied, ``test=host`` fails on the read, which returns 4444
against the old value 3333, and the run passes without it.

The entry ``quad_reset_late`` moves the release of all four partitions
by one cycle, the same for each, which the releases under traffic could
not show while they compared the partitions with each other. With the
model following the release, every entry of the top that names
``test=resets`` was applied by hand to a copy of the RTL and the run was
built and run with the simulator at 0.889 ns. The following table gives
the first failure of each. The run passes on the design.

.. list-table:: Reset fault entries with the present bench
   :header-rows: 1
   :widths: 26 74

   * - Entry
     - First failure of ``test=resets``
   * - ``quad_reset_late``
     - on the first release under traffic, whose block starts in cycle
       ``c + 4``, lane 0 ``COUNT[0]`` reads 5 against the model's 6, and
       so does every other lane, with ``LOG_LOST``, ``LOG_PTR`` and
       ``LOG_DROPPED`` short to match
   * - ``reset_stage_skipped``
     - lanes 12 to 15 count 7 against 6 on the fourth release
   * - ``ready_in_core_reset``
     - a ready output high during the core reset
   * - ``core_reset_no_slverr``
     - the read caught by a core reset gets no SLVERR
   * - ``stale_response_kept``
     - lane 3 ``SKP_CTRL`` read after an AXI4-Lite reset cut a read short
       returns the earlier read's data
   * - ``reset_sync_bypassed``
     - first access after the AXI4-Lite reset taken 2 cycles after the
       release against 6
   * - ``seeds_reset_by_core``
     - ``SEED[0]`` reads its default after the first core reset alone

Release run r3 (commit ``c76532a``, run record ``release_3``) judged every
fault entry with the sign-off command's ``--release``: all 7 entries of the
partition and all 13 of the top made their named runs fail, and the runs
passed without them (``faults`` 7 of 7 and 13 of 13). An earlier try at
commit ``718398e`` failed the entry ``response_tag_ignored``, since the
slave bench's verdict words stood in the recipe that make echoed, in the
clean copy as well; since ``c76532a`` make does not echo that recipe.

Release run r7 of release 1.2 (commit ``8235e2c``, run record
``release_7``) judged the entries of the present bench with ``--release``:
``faults`` 7 of 7 in the partition and 15 of 15 at the top, each entry's
named run failing with it and passing without it. ``held_write_first``
failed ``test=host`` on the read offered beside the held write (data
``0x0000115c`` against ``0x00000d05``), and ``quad_reset_late`` failed
``test=resets`` on the first release under traffic (lane 0 ``COUNT[0]``
read 5 against the model's 6).
