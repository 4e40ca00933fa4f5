.. ===========================================================================
.. design_review.rst : review findings of the plan and their tests
.. ===========================================================================

==============================
Treehopper-PCS design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. A second set of cases followed from
a later reading of the plan. Each finding below gives the failing case, its
severity, the change made and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``) in the testbench.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read-enable loop built on a "holds 4 words" flag three to five flops
       away reads an unwritten word after a valid gap of 5 cycles or more,
       and the latest lane then reaches the north edge in 11 to 14 cycles.
     - serious
     - Reads start on ``aln_go`` and advance on ``aln_read``, given from
       per-lane credits of words already written. No second top register on
       ``dsk_``, ``aln_go`` or ``aln_read``. Budget recounted at 8 cycles.
     - ``test=workload`` (``rx_latency_cycles``), ``test=gaps``
   * - 2
     - One row read a cycle cannot give lanes with different start delays
       the same word sequence.
     - serious
     - The payload is defined by time: a lane sends the word of the row read
       for the cycle in which it sends. The model predicts every lane.
     - ``test=skew``
   * - 3
     - A host arm between two lanes' copies of one SKP aligns lanes one SKP
       interval apart with no error.
     - serious
     - A quiet window of 256 cycles before the arm, and an error for a SKP
       interval of 512 cycles or less.
     - ``test=arm``
   * - 4
     - A SKP lengthened or shortened by the PHY's elastic buffer leaves one
       lane a word behind, and ``dsk_`` had no block start.
     - serious
     - Every SKP is stored as two words. ``dsk_start`` and ``trc_start``
       carry block starts.
     - ``test=skp``
   * - 5
     - A SKP inside a data stream must follow a data block ending in EDS.
     - serious
     - The generator ends the block before every SKP with EDS, and the
       checker counts an ordered set after a block without EDS (code 11).
     - every run's transmit check, ``test=errors``
   * - 6
     - The earliest lane overwrites its marker once skew passes 250 cycles.
     - serious
     - An overflow queue ahead of each write port, 10 words deep (the plan's
       8 left the lane two words short); skew up to 260 cycles is removed.
     - ``test=limit``
   * - 7
     - After a reset of one domain the slave hangs or returns stale data.
     - serious
     - Each reset is synchronized into the other domain and registered
       once more on that domain's clock before its logic reads it, ready
       outputs from registers, low during either reset, SLVERR for a
       transfer caught by a core reset, and a request tag.
     - ``test=resets``, ``test=host`` (each reset with a response held),
       ``make bench-reset-skew`` (one group of readers 200 ps late)
   * - 8
     - One IR feed point a bump at 50 um gives about 2.5% in the top.
     - serious
     - Feed points along the M9 stripes under each 16 um bump pad, with M8
       and M9 widths set from the workload's power.
     - sign-off ``ir`` at each level and ``make ir-sum`` in release run r1
       (0.35% in the partition, 1.61% in the top, 1.96% summed)
   * - 9
     - Counted with the plan's own registers, the pointers loaded at cycle 7.
     - minor
     - Removed with finding 1. The pointers load at edge 5.
     - ``test=workload`` (``align_load_cycles``)

.. list-table:: Cases from the second reading
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 20-symbol SKP on the aligned latest lane writes its SKP_END word
       into the entry whose first word is read in the same cycle.
     - serious
     - The deskew buffer keeps a copy of the last first-half word and uses
       it when its entry is read while the second half is written. The SRAM
       model asserts on a read and write of one entry.
     - ``test=gaps``
   * - S2
     - With the link reversed, lanes 0 and 15 descramble the training sets'
       lane numbers with the wrong seed, so reversal is never detected.
     - serious
     - Every lane also descrambles training sets with ``ALT_SEED``, the
       mirror lane's seed, and takes a lane number only when the identifier
       symbols check.
     - ``test=reversal``
   * - S3
     - A SKP that reaches a lane just before the arm makes that lane take
       the next SKP as its marker.
     - serious
     - Every SKP start is reported. A report that reaches the search within
       the port-flop round trip after the arm cancels it, and the search
       waits for another quiet window.
     - ``test=arm``: SKPs that end gaps of 252 and 255 quiet cycles, with
       a lane group at a skew of 257
   * - S4
     - Skew between ``clk`` and ``aclk`` at the pins has no budget, though
       the bridge is timed as synchronous.
     - serious
     - A limit of 20 ps for integration (interface section 9), added to the
       uncertainty of every path between the two clocks in the top's
       constraints.
     - sign-off ``slack`` and ``clocks`` on the top in release run r1

The review of the first release's hand-off found one more case, in the
layout of the top level.

.. list-table:: Cases from the review of release r1
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``u_reg_core.rx_enable`` is written from the register decode in the
       west region and read in the alignment search some 320 um east, in
       one cycle. It set the top's worst placement path in four layouts
       (-27.5 to -80 ps), which only repair after the tree closed.
     - minor
     - The enables pass a relay stage held to its own region halfway to the
       search. A ``LANE_CTRL`` write reaches the search 3 cycles after the
       register core executes it, before the write's response (interface
       section 6.2).
     - placement record ``treehopper_enable_relay`` (three seeds before and
       after); ``test=arm`` (``RX_EN`` set and cleared, ``CTRL.ARM`` in the
       first ``aclk`` cycle after the response) and every run that aligns
