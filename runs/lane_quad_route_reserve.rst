.. ===========================================================================
.. lane_quad_route_reserve.rst : runs q3 and q7, global route overflow
.. ===========================================================================

==========================================
Lane quad: global route reserve
==========================================

1 Finding
=========

Run q3 routed with the platform's reserve of 25% on every layer. The route
ended over the adjusted capacity on 21 gcell edges, all on M6 and all over
or beside an SRAM:

.. code-block:: text

   M6              172567         63358           36.72%             1 /  0 / 21
   [INFO GRT-9011] Tightest area (101.5, 38.8) (103.7, 41.0) um: 100% of what detailed routing can fill
   bbox = (72.9600, 33.0600) - (73.5300, 33.6300)   capacity:6 usage:7

The SRAMs close M1 to M4, so a wire that crosses one horizontally has M6
alone, and lane 1's SRAM stands at the middle of the partition, where the
shared logic and north pins draw wires across. M6 already loses 12% of its
tracks to the grid's stripes.

2 Fix
=====

M5 and M6 carry no cell pins, so their reserve was cut to 10% and 0%,
while M2 to M4 keep 25%. The router itself accepts edges over the adjusted
capacity when tracks are free, so the flow now reads its GRT-9010 count and
stops on any overflow in the last route of ``7_groute``.

In run q7 that last route still ended one track over on one M2 edge, at
the clock root above lane 1's SRAM. The route is now drawn again with
another seed, up to four times, before the stage stops; the second draw was
clean.

3 Result
========

=========================  ==============  ==============  ==============
Figure                     q3              q7              q8
=========================  ==============  ==============  ==============
reserve M2-M4 / M5 / M6    25 / 25 / 25%   25 / 10 / 0%    25 / 10 / 0%
overflowing gcell edges    21              1               0 (draw 2)
tightest area              100%            118%            119%
setup WNS at SS            +20.4 ps        +20.2 ps        +20.7 ps
hold WNS at FF             +7.9 ps         -2.1 ps         +9.2 ps
=========================  ==============  ==============  ==============

The tightest area (119%) lies over lane 1's SRAM, where detailed routing
then had no violation. q7's figures are from before repair, where the
stage stopped.
