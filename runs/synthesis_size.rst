.. ===========================================================================
.. synthesis_size.rst : first synthesis counts and the counter setting
.. ===========================================================================

=====================================
First synthesis: size and counters
=====================================

The full RTL of both levels was synthesized at the slow corner with the
project's synthesis script, registers kept by name, and the partition's
``EVENT_COUNTERS`` set in trial copies of the package. The counts come from
the synthesis results report (``cells``, ``registers``) of each run.

===================  ===============  ==========  ==========  ===========
Level                EVENT_COUNTERS   Cells       Registers   SLVT share
===================  ===============  ==========  ==========  ===========
``lane_quad``        3                27,020      7,601       not taken
``lane_quad``        6                28,139      8,046       1.2%
``lane_quad``        8                31,650      not taken   not taken
``treehopper``       (box)            14,950      4,999       0.8%
===================  ===============  ==========  ==========  ===========

The specification estimates 22,000 cells a partition. No setting reaches it,
because the counters are a small part of the partition: three counters
fewer save 1,119 cells. About 5,000 of the 8,046 registers at six counters
are in the deskew lanes, mostly the 256 x 3 sync and start flops of each lane
and their read multiplexers, and the four 10-word overflow queues add about
1,400. ``EVENT_COUNTERS`` was therefore set to 3, the setting nearest 22,000.
The placed total is then about 123,000 cells before the clock tree and
repair, against the estimate of 103,000.

Not measured: the register count at eight counters, and the SLVT share of
the trial netlists at three and eight counters.
