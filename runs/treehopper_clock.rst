.. ===========================================================================
.. treehopper_clock.rst : runs t2 to t8, clock trees of the top
.. ===========================================================================

==========================================
Top: clock trees and their leveling
==========================================

1 Findings
==========

The tree builder takes each partition's ``clk`` pin as a sink with the
insertion delay of its timing view (209 ps at SS, 125 ps at FF), and
placed the partitions' registers within 17 ps of the top's own at both
corners. Three things were off after the first tree (t2):

* The payload and log SRAMs hung on tree nets within 20 um of their
  clock pins, as in the partition. At the top no net there had the
  arrival sought, and the SRAMs were clocked from 146 to 499 ps against
  the registers' mean of 441.5 ps, where 60 ps ahead was asked.
* ``aclk`` has its own short tree at the west pin: its registers came
  at 133 ps against 409 ps for ``clk`` at SS.
* On global routes the ``clk`` tree read 50 ps later at SS and 40 ps
  later at FF than on the placement's estimate, while the ``aclk`` tree
  and the partitions' pins hardly moved. Hold at FF then missed on the
  register bridge and on every partition output:

.. code-block:: text

   Startpoint: u_quad2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_port2.log_info[4]$_DFF_P_
                      157.2  157.2   clock network delay (propagated)
                            -42.4   slack (VIOLATED)

2 Fixes
=======

* The SRAMs look for their tap within 60 um at the top (t3). The payload
  SRAMs then come 24 to 30 ps ahead of the registers' mean and the log
  SRAM 6 ps behind it, short of the 60 ps lead that was sought.
* ``aclk`` gets a chain of ``BUFx4`` cells at its port, lengthened until
  its 159 registers meet, at SS, the mean of the 87 ``clk`` registers
  that exchange data with them across the bridge. These are found
  through the logic, not by name (13 buffers at placement).
* After the first global route, both are leveled again on the routed
  clock wires: the ``aclk`` chain grows by one to three buffers, and each
  partition gets buffers in front of its ``clk`` pin until its
  registers are within half a buffer of the top's mean at SS (t6).

3 Result
========

Hold at FF on the first global route, before repair:

=============================  ==============  ==============  ==============
Figure                         t4 (none)       t5 (aclk)       t6 (both)
=============================  ==============  ==============  ==============
hold WNS at FF                 -28.1 ps        -26.6 ps        -21.5 ps
hold TNS at FF                 -2,795 ps       -1,347 ps       -454 ps
=============================  ==============  ==============  ==============

In the final run the partitions' registers stand -5.2 to +3.5 ps from the
top's mean after leveling (they were 7.2 to 34.2 ps ahead), and ``aclk``
11.5 ps ahead of the bridge with a chain of 14.

Hold repair still adds some 3,800 cells to the top: 773 after the tree,
2,159 on the global route and 861 on the extracted wires. Most sit on
the PHY and trace outputs, whose minimum output delay of 0 counts from
the registers' mean arrival. With 5% derates on a latency of 450 to 500
ps and no clock path in common beyond the root, each such path misses by
20 to 40 ps at FF before repair.
