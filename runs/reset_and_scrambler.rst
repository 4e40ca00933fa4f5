.. ===========================================================================
.. reset_and_scrambler.rst : runs q20 to q22 and t33 to t40, two RTL repairs
.. ===========================================================================

================================================
Both levels: reset crossing and scrambler repair
================================================

1 Findings
==========

Two faults of release 1.2's RTL were found at the block's pins.

* The core reset seen on ``aclk`` and the AXI4-Lite reset seen on ``clk``
  came straight from their ``reset_sync``, which asserts at once. Logic of
  the domain that keeps running read them as data through several paths,
  so at one edge some flops could see the reset and others not. A write
  held when ``rst_n`` fell could lose its response and close the ports
  until ``aresetn``, and a response waiting in the register core when
  ``aresetn`` fell could survive and answer the next read with the old
  data. The readies also fell inside an ``aclk`` cycle.
* The lanes' scrambler was a Fibonacci register whose stream is the
  reciprocal of the PCI Express 128b/130b scrambler's, with seeds
  ``1DBFBC ^ (n << 16)``. From lane 0's seed the first zero-payload data
  word came out ``6954E777`` against ``06C62675``.

2 Fixes
=======

* Each cross-domain copy is the synchronizer's output registered once more
  on the reading clock, and the slave's readies come from registers
  (``axi_open`` and the registered core reset). The readies now fall at the
  first ``aclk`` edge after a reset asserts and rise at the third after the
  later release, one edge later than before.
* The scrambler is the Galois register of x^23 + x^21 + x^16 + x^8 + x^5 +
  x^2 + 1 at the pins, with the standard's seed table. Written as that
  register, its keystream took a wide XOR tree for every bit, and the
  partition grew by 478 cells at synthesis (q20), past its 30,000 placed
  cells. The lanes therefore hold the scrambler as its next 23 outputs,
  which step as the Fibonacci register of the reciprocal polynomial, so 23
  of a word's 32 keystream bits are the state itself. Converting the seeds
  to that form in every lane widened the partition by one 0.432 um column
  step (q21), so the seeds are held in that form everywhere and the
  register core converts them on their way in and out (q22).
* The top's global route takes up to eight draws, and its clock leaves up
  to 36 registers instead of 48 (t34).

3 Layouts
=========

Partition layouts, each from its own synthesis:

======  ==========================  =========  ===========  ============  ============
Run     Scrambler                   Synthesis  Die width    Placed cells  Outcome
                                    (cells)    (um)
======  ==========================  =========  ===========  ============  ============
q16     release 1.2 (Fibonacci)     27,016     154.224      29,836        release 1.2
q20     Galois at the lanes         27,498     --           30,375        over 30,000
q21     window, seeds converted     26,868     155.952      29,498        die too wide
        in each lane
q22     window, seeds converted     27,096     154.224      29,976        kept
        in the register core
======  ==========================  =========  ===========  ============  ============

q22's synthesis has 5,424.4 um2 of cells, 10.0 um2 more than q16's, and its
floorplan's column snaps to q16's 38.016 um. q21's had 5,492.2 um2, which
rounded the column up to 38.448 um and the die to 11,706 um2, over the
11,577 um2 goal. q20's floorplan was not kept.

Top layouts, each on the partition named, stopped at global route unless
the insertion delay is given (the latest ``clk`` register of the routed
slow view, ``make pnr-insertion-treehopper``):

======  =========  ===========  ===========================  ===============
Run     Partition  Leaf size    Global route                 ``clk`` at SS
======  =========  ===========  ===========================  ===============
t35     q20        48           over on 4 edges, 4 draws     --
t36     q21        48           over on 6 edges, 4 draws     --
t37     q22        48           over on 1 edge, 4 draws      --
t33     q22        48           clean at draw 5 of 8         430.2 ps
t38     q22        24           over on 2 to 6 edges in      --
                                each of 16 draws, and with
                                8% or 9% of M2 to M4 held
                                back
t39     q22        32           over on 3 edges, 8 draws     --
t40     q22        40           clean at draw 6 of 8         376.2 ps
t34     q22        36           clean at draw 5 of 8         369.4 ps
======  =========  ===========  ===========================  ===============

Every draw that failed left one track over on one to six gcell edges, in
the band just above ``u_quad0`` or at its north-west corner (x = 126 to
147 um, y = 71 to 91 um), where the band's gcells lie half over the
partition and every bus from the west region turns into the band. Release
1.2's layout t30 had needed three draws there too.

At 48 a leaf the tree builder filled 40 of t33's 276 leaves to 48
registers at 59 ps of slew, against the limit of 60 ps, and built twelve
levels; its own report read 215 to 447 ps on placement wires, against 165
to 400 ps for release 1.2's tree (358 leaves, at most 26 registers). At 36
a leaf it built 330 leaves and read 176 to 401 ps.

.. code-block:: text

   t33  [INFO CTS-0901]  Latency 215.1 - 446.5 ps, skew 231.4 ps, largest slew at a register 59.0 ps
   t34  [INFO CTS-0901]  Latency 176.3 - 401.2 ps, skew 225.0 ps, largest slew at a register 59.1 ps
   t33  FAIL clk: 306.8 to 430.2 ps, latest register against at most 400.0 ps
   t34  PASS clk: 238.6 to 369.4 ps, latest register against at most 400.0 ps

4 Result
========

Record run r8 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
``fc5af34``) rebuilt q22 and t34 and signed them off; its figures are in
section 5 of the run list and in the README.

5 Not checked
=============

* t35 to t40 were run from copies of the layout folders and are kept only
  in this record; their cell counts come from the DEF of the last stage.
* A density limit on the band's west corner was tried at placement, but
  the router does not take one over the fixed tap cells there, and the
  runs stopped at placement.
* No other placement seed was drawn.
