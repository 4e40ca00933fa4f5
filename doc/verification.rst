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

Registers, counters, signatures, skews and log records are read back over
AXI4-Lite at the points named in section 2.

2 Runs
======

The bench has ten runs of 8,800 to 28,600 cycles each. The following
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
     - loop-back with all 16 start delays different, 0 to 255 cycles
     - skews, signatures, three event selections
   * - ``gaps``
     - link partner with ``valid`` gaps of 1 to 16 cycles between blocks,
       gaps inside data blocks and SKPs, SKPs of 4 to 6 words on the latest
       lane
     - aligned stream through the gaps, block-gap counts
   * - ``skp``
     - received SKPs of 2 to 6 words and SKPs cut short, transmitted
       ``SKP_LEN`` and ``SKP_BLOCKS`` inside and outside their legal ranges
     - alignment and stream across unequal SKPs, nearest legal settings
   * - ``limit``
     - delays 0 and 255 both ways round, a silent lane, a disabled lane, a
       SKP interval of 404 cycles, skews of 261 and 260 cycles with 2-word
       SKPs, and gaps on the early and late lanes at 260
     - each ``ALIGN_ERROR`` cause alone and its timing, overflow status,
       counts and records of the overflowing lanes alone, no loss at 260
   * - ``arm``
     - arms at 20 points across the SKP interval, loop-back with skew
     - marker choice and skews after every arm
   * - ``resets``
     - ``aresetn`` alone right after a read was taken and while a read waits
       in the core for the seed loader, ``rst_n`` alone during a read and
       during a write, traffic in progress
     - ready outputs low during each reset, SLVERR for a transfer caught by
       a core reset, no stale response after an AXI4-Lite reset, first access
       taken on the third ``aclk`` edge, reset values, seeds kept
   * - ``errors``
     - every event kind on every lane from the link partner: illegal sync
       headers, ordered sets one bit from a known kind, bad and long SKPs,
       SKP LFSR errors (one of them with a set state), missing EDS, interval
       errors, gaps, a burst that wraps the log, counter and signature writes
       racing events
     - counters, signatures, one latency that explains every racing clear,
       records in the log as they are written and after the wrap,
       ``LOG_LOST``, ``LOG_DROPPED``, read-only log window
   * - ``reversal``
     - training sets scrambled with neither seed or with a broken identifier,
       a reversed partner, transmit reversal looped back, the override
     - lane numbers, ``STATUS.REVERSED``, seeds and alternate seeds after
       each change, stream and signatures with reversal
   * - ``registers``
     - every read-write field, refused accesses, a write and a read in one
       cycle, payload writes while stopped and while running, reversal and
       arm during traffic
     - reset values, SLVERR cases, write first, payload read-modify-write,
       every counter cleared by its own write, ``TIME_LO`` and ``TIME_HI``

3 Results
=========

The figures below come from the sign-off command's function checks, run
with ``--only`` on the bench of commit ``be8a15a``. The top level was run as
``signoff run signoff/treehopper.toml --only bench,gatesim,coverage,mutants``
into ``build/h12/final_top``, and the partition as
``signoff run signoff/lane_quad.toml --only gatesim,coverage,mutants`` into
``build/h12/final_lq``. Each folder holds its ``report.json``, the
uncovered lines and ``mutants/mutants.csv``.

3.1 Bench and gate-level runs
-----------------------------

Every run passes in RTL simulation (13.3 s of CPU for all ten) and, at
both levels, on the synthesized and final netlists from three random start
states and from all ones. The workload run gives the following figures.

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

All ten runs together reach the following line and branch coverage of the
RTL, against the bar of 90% for each.

=============  ===========  ==============
Level          Lines        Branches
=============  ===========  ==============
top            98.9%        97.7%
partition      98.9%        97.1%
=============  ===========  ==============

3.3 Mutants
-----------

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, from a fixed seed. At the partition level the mutants
lie in ``u_quad0``, run in place in the top. The table gives the mutants
caught before and after the present bench, against the bars of 26 of 30
and 14 of 20.

===================  ==============  ==============
Level                All modules     Control logic
===================  ==============  ==============
top, before          27 of 30        17 of 20
top, now             28 of 30        19 of 20
partition, before    27 of 30        15 of 20
partition, now       28 of 30        18 of 20
===================  ==============  ==============

The "before" figures are those of the same draws with the bench of commit
``a7394fa`` (runs into ``build/h12/mut_top`` and ``build/h12/mut_lq``), on the
same RTL. The mutants caught by the new stimulus are listed below.

.. list-table:: Mutants caught by the present bench
   :header-rows: 1
   :widths: 12 40 14 34

   * - Level, No.
     - Change
     - Run
     - Stimulus that shows it
   * - top, 29
     - bit 11 of a SKP LFSR error's detail stuck at 0 (lane 9)
     - ``errors``
     - SKP 0 with a set state, its records read back before the log wraps
   * - top, 93
     - the core side never drops a response after an AXI4-Lite reset
     - ``resets``
     - the reset while a read waits in the core, next request with the same
       tag
   * - top, 96
     - overflow flagged with no word arriving at a full queue (lane 11)
     - ``limit``
     - skew of 260 with the early lanes' gaps where the reads stop
   * - partition, 29
     - bit 19 ignored in the SDS compare (lane 1)
     - ``errors``
     - second ordered set one bit from a known kind, bit 16 places on
   * - partition, 100, 101, 103
     - a counter's clear decode stuck at 0 (lanes 0 and 2)
     - ``registers``
     - every counter cleared after it has counted

4 Listed misses and weaknesses
==============================

4.1 Surviving mutants
---------------------

The following mutants of the fixed draws survive the bench. Each changes
nothing that a run of reasonable length can show at the pins, changes only
behaviour that the interface document leaves open, or needs a stream that
the link partner of the bench cannot yet send. The numbers are
those of the mutant check at each level.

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
   * - top, 24
     - bit 6 of the reset value of lane 10's descrambler
     - Until the present commit the interface gave the descrambler's load
       after each EIEOS but not its state after reset. It now states the
       all-zero state that the model assumes, but no run yet receives data
       after a reset and before the first EIEOS.
   * - top, 99
     - ``TIME_HI`` sampled whenever the last global access was ``TIME_LO``
     - The sampled bits 39 to 32 change only every 2^32 cycles (3.8 s), so a
       difference between the read of ``TIME_LO`` and the next access takes
       billions of cycles to reach.
   * - partition, 1
     - bit 31 of a counter's increment stuck at 0
     - Bit 31 is set only after 2^31 events, and a write can only clear a
       counter.
   * - partition, 31
     - read pointer loaded by ``aln_go`` on a lane without a marker
     - ``aln_go`` comes only when every enabled lane has its marker, so only
       a disabled lane takes the extra load, and the first ``aln_go`` after
       the next marker loads every pointer again before any read.
   * - partition, 95
     - overflow queue count not cleared by the reset itself
     - The reset also clears the marker, and the queue count follows one
       cycle later. The partition's reset lasts at least two cycles, because
       it leaves the top's synchronizer and two flop stages.
   * - partition, 96
     - training-set identifier check running on blocks of every kind but SKP
     - A lane number is then reported for a training set cut short by a
       block start, when the next block is not an SDS or EIEOS and its words
       1 to 3 descramble to the identifier. The link partner of the bench
       cannot cut a training set short, so this stream is not generated.

4.2 Weaknesses
--------------

The following parts of the specification are not checked, or are checked
more thinly than the rest.

* Saturation of the event counters at ``FFFFFFFF``, of ``LOG_DROPPED`` and
  of the 16-bit ``LOG_LOST``, and the timestamp's wrap at 2^40, need more
  events or cycles than any run can give.
* Thirteen branches stay unreached at the top (the coverage check's list
  of uncovered lines). Five are saturations: the event counters,
  ``LOG_LOST``, ``LOG_DROPPED``, the transmit block count, and the SKP
  length count at 15 words, which a SKP of 16 words or more would reach.
  Two are ``default`` arms that no state code reaches. The other six are
  behaviour that no run produces: a transmit stop while a lane is still in
  its start delay, an alignment error while the search waits for its
  quiet window, a SKP that cancels the arm, ``aln_go`` in a cycle without
  a read, and a write or read response held by a host that is not ready
  (the bench always takes responses at once).
* No run receives data after a reset and before the first EIEOS, so the
  descrambler's all-zero state after a reset (mutant 24 of the top) is not
  checked.
* Until the present runs, every AXI4-Lite reset of ``test=resets`` came
  before its request reached the core, so the dropped response of
  interface section 7 was never produced. The run now resets the AXI4-Lite
  domain while a read waits in the core for the seed loader, with both
  parities of the request tag.
* A training set cut short is not generated (mutant 96 of the partition).
* The overflow queue at full is reached at one skew (260 cycles)
  with 2-word SKPs, and its behaviour with longer SKPs at that skew rests
  on the 261-cycle run alone.
* The fixed draws of 30 and 20 mutants at each level are the only ones
  judged. Other seeds have not been run.
