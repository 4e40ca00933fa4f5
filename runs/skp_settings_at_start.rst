.. ===========================================================================
.. skp_settings_at_start.rst : transmit SKP settings taken at the start
.. ===========================================================================

==============================================
Transmit SKP settings taken at the start
==============================================

1 Cause
=======

Section 4.1 of the interface document of release 1.1 said that
``SKP_BLOCKS`` and ``SKP_LEN`` are taken at the start of transmit, like
``TX_EN`` and ``START_DELAY``. The transmitter reads them in every block
(``block_due`` and ``skp_last`` of ``tx_lane``). A check added to
``test=registers`` writes lane 3's ``SKP_CTRL`` (20 blocks, 6 words) while
transmit runs and holds the lane to the settings of its start (140 blocks,
4 words). On the RTL of release 1.1 it fails where the new interval ends:

.. code-block:: text

   [14712] BENCH FAIL registers: lane 3 transmit k=118: expected -00 0fefc93e, seen -00 54fc9e70
   [14713] BENCH FAIL registers: lane 3 transmit k=119: expected S10 38e69be3, seen S01 aaaaaaaa

2 Attempts
==========

Commit ``45a3699`` gave each lane 19 flops (``run_skp_blocks`` and the
clamped ``run_skp_words``) that follow the register while the lane is
idle, so that a run keeps the settings of its start. ``test=registers``,
``host`` and ``errors`` then passed, and the whole bench passed the
sign-off command's bench check (15 of 15 items). The closed flow was run
again unchanged on it, partition q18 and top t31. Commit ``982f296`` put
the same flops behind a clock gate of their own, enabled while the lane
is idle, so that they take no clock power while the lane runs (q19 and
t32). Both attempts were taken out again (``2141042`` and ``70361e7``).
The figures below come from the finish stage's reports, the sign-off
command's power check alone (``--only power``) and
``scripts/insertion_delay.py`` on the top's slow view.

====================================  ============  ============  ============  ===========
Figure                                Release 1.1   q18 and t31   q19 and t32   Target
====================================  ============  ============  ============  ===========
partition cells at synthesis          27,016        27,252        27,238        --
partition placed cells                29,836        29,902        --            30,000
partition leaf clock buffers          425           495           439           --
partition view insertion, SS          165.6-217.9   121.8-199.3   --            --
partition setup / hold (finish)       +31.1 / +4.8  +37.0 / +9.4  +42.5 / +10.7 met
partition power at TT                 38.90 mW      39.11 mW      --            --
top placed cells                      25,672        26,531        --            30,000
top global route                      routed        routed        5 gcell       no overflow
                                                                  edges over
top setup / hold (finish)             +75.1 / +10.7 +58.2 / +11.6 --            met
``clk`` insertion, latest register    392.4 ps      424.6 ps      --            400 ps
power at TT, both levels              199.8 mW      200.5 mW      --            200.2 mW
====================================  ============  ============  ============  ===========

The new flops moved the partition's clock tree: 70 more leaf buffers and
a view whose earliest register came 44 ps sooner. The power check put the
partition at 39.11 mW, 0.21 mW over release 1.1's: 0.12 mW more in the
clock tree and 0.11 mW in the flops. Four partitions with the top's own
44.1 mW (SRAMs included) come to 200.5 mW, over release 1.1's target of
200.2 mW. The top, placed against the new views, grew by 859 cells, and
its tree, from the same scripts, came out 13 ps later on average at its
registers and 32 ps later at the latest one (a timestamp counter of the
event log at the west end), 424.6 ps against the 400 ps target. In t32
the top's global route kept 55 overflows on 5 gcell edges after four
draws, the tightest area at (127.7, 66.1) to (130.0, 68.4) um at 117%.

3 Outcome
=========

Either attempt would have to recover the power and the clock insertion
of release 1.1 at the top, which the placement-to-placement spread of the
tree builder (up to 47 ps, record ``cell_recovery``, section 4) makes a
closure campaign of its own. Release 1.2 keeps release 1.1's transmitter.
The interface document gives the behaviour as erratum E1 (``SKP_CTRL``
must be written only while ``STATUS.TX_BUSY`` is clear), and the check
stays in ``test=registers`` behind ``+skp_settings_at_start`` as a listed
miss, which ``make bench-erratum-e1`` requires to fail.

4 Not checked
=============

* Neither attempt was judged by the sign-off command beyond the bench
  check (q18's RTL) and the power checks. The top's power was measured
  without the partitions' own sign-off reports, so its 44.1 mW holds the
  top's cells and SRAMs, and the partitions' 39.11 mW each were added.
* q19's power and views and t32's timing were not kept: the run's build
  folder was removed after the global route failed.
* No other placement of the attempts was drawn.
