.. ===========================================================================
.. treehopper_enable_relay.rst : receive-enable relay, placements p1 to p6
.. ===========================================================================

==========================================
Top: receive-enable relay
==========================================

1 Finding
=========

``u_reg_core.rx_enable`` is written from the register decode in the west
region and read by ``lane_enable`` in the alignment search, which sits above
the channel between ``u_quad1`` and ``u_quad2``, some 320 um east. The
placer is free to put the enable flops anywhere on that line, so either the
decode's leg or the enables' own leg crossed most of the strip in one
cycle, against the plan's long-wire rule (plan section 5.6). The top's
placements t9, t11, t13 and t14 read their worst setup slack on this
register (-80.0, -27.5, -33.5 and -41.3 ps), and only repair after the
clock tree closed it.

2 Fix
=====

The enables now pass one relay stage (``u_enable_relay``, 16 flops) held to
a placement region of its own in the band's relay row, halfway between the
west region's east end and the search (3.456 x 3.51 um at x 289.872 um).
``lane_enable`` in the search keeps its own stage, so a ``LANE_CTRL`` write
reaches the search 3 cycles after the register core executes it, which the
interface document states (section 6.2). The write's response comes later,
after the lane bus's round trip.

3 Result
========

Both netlists were placed three times with placement seeds 1 to 3, with
the routed partition of layout q13. The
netlist before the fix is release run r1's (15,374 cells); the one after
has the relay (15,382 cells). ``make enable-paths`` read the worst setup
slack of each leg on the placed database; the worst path of the level is
the placement's own report. The following table gives both.

=======  ====  =============  ===============  ===========  ==================
Netlist  Seed  Worst (ps)     Decode to        Enables to   Worst path
                              ``rx_enable``    search (ps)
                              (ps)
=======  ====  =============  ===============  ===========  ==================
before   1     -129.8         +50.8            +733.8       reversal, lane 15
before   2     -79.7          +0.6             +730.9       reversal, lane 15
before   3     -39.9          +20.5            +712.9       reversal, lane 15
after    1     -72.9          +61.4            +536.1       ``trc_data`` port
after    2     -135.1         +79.4            +491.2       reversal, lane 15
after    3     -59.9          +30.8            +525.7       ``trc_data`` port
=======  ====  =============  ===============  ===========  ==================

After the fix the relay's own leg (``rx_enable`` to ``u_enable_relay``)
read +611.7 to +744.4 ps. The enables' worst leg moved from +0.6 ps to
+30.8 ps over the three seeds, and it no longer sets the level's worst path
in any of them. Note that with the partitions of q13 it did not set the
level's worst path before the fix either. In all six placements that path
is the receive reversal into ``u_rx_reversal.trc_data`` or the north
output ports behind it, whose inputs from ``u_quad0`` and ``u_quad3`` cross
the strip in one cycle (plan section 3.1, cycle 8). Their slack at
placement varies from -40 to -135 ps with the seed, and the tree stage's
repair closes them.

.. code-block:: text

   after, seed 2, 5_place.endpoints.rpt
   u_rx_reversal.trc_data[528]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  821.2  956.2 -135.1 (VIOLATED)
   after, seed 1, enable_paths.log
   enable_paths: decode to rx_enable                    61.4 ps at u_reg_core.rx_enable[1]$_DFFE_PP_/D
   enable_paths: rx_enable to relay                    611.7 ps at u_enable_relay.enable_out[15]$_DFF_P_/D

4 Routed result
===============

Layout t18 routed the new netlist with seed 1. The router's timing of the
finish stage read setup +3.3 ps and hold +10.5 ps. The sign-off command's
timing checks (``--only slack,clocks,electrical,sdc,constrained,parasitics,corners``)
read one miss on the reversal path of lane 0, 2.5 ps short, which the
router had read at +3.3 ps:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
     fail setup/func/SS: -0.002462 ns (at least 0), u_quad0/dsk_data[8] to
       u_rx_reversal.trc_data[8]$_DFF_P_/D; 1 of 12477 endpoints miss

The top's finish stage now repairs setup on the extracted wires up to a
margin of 15 ps (2 ps before). The partition keeps 2 ps. Layout t19 is
t18 with that margin: the router read setup +24.6 ps and hold +10.5 ps
after its repair, and the same sign-off checks, with placement, routing
and grid added, all passed (run ``so_t19``, 1,193 s):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   figures: ... setup_slack_ns=0.02035 hold_slack_ns=0.010339 timed_endpoints=27364

=======  ====================  ====================  ===================
Layout   Router setup (ps)     Sign-off setup (ps)   Sign-off hold (ps)
=======  ====================  ====================  ===================
t17      +34.6                 +52.6                 +10.1
t18      +3.3                  -2.5                  not read
t19      +24.6                 +20.4                 +10.3
=======  ====================  ====================  ===================

t17 is release run r1's top, on the netlist before the fix and the
partitions of q12.

5 Not checked
=============

The placements before the fix ran the placement scripts of commit
``b6202d5`` with only the seed setting added, in a scratch checkout. Three
seeds show the spread but do not bound it.
