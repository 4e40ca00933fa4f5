.. ===========================================================================
.. treehopper_signoff_3.rst : sign-off run ts3 on layout t15
.. ===========================================================================

==========================================
Top: sign-off run ts3
==========================================

1 Findings
==========

The third whole run took 36 minutes on layout t15, with ``--record``, and
ended in SIGNOFF FAIL with 28 checks passed. Every check of the top's own
passed, IR drop included. One check failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail lane_quad: build/signoff/lane_quad/report.json says FAIL, but changed
           since: rtl/top/seed_table.sv, rtl/top/treehopper.sv

The partition's last whole run s3 failed on its own IR drop (1.004% against
its 1% share) and on the figures recorded at six counters, and it predates
the seed fix in the top's RTL. The row stands in the pending list until the
partition passes a whole run on the same GDS and RTL.

With the M6 pair whole in the strip of port buffers, the strip under
``u_quad3`` no longer holds the worst drop (34.9 mV in ts2). The worst now
lies at the partitions' middles:

.. code-block:: text

   drop/VDD: 1.3883 % (at most 2), 9.72 mV at u_quad3 (715.176, 39.777)
   drop/VSS: 1.6123 % (at most 2), 11.3 mV at u_quad1 (385.992, 39.393)

The project's check that adds the two levels' drops reads 2.61% at worst
(VSS, 1.00% + 1.61%) against 3%.

2 Figures
=========

The run's figures, beside those of ts2, are the following. They stand in
``signoff.csv``.

=========================  ==============  ==============
Figure                     ts2 (t14)       ts3 (t15)
=========================  ==============  ==============
setup WNS, func SS         +32.3 ps        +57.5 ps
hold WNS, SS, TT, FF       +26.9, +16.0,   +26.1, +17.1,
                           +7.0 ps         +9.0 ps
clock latency, skew        436 ps, 36 ps   472 ps, 41 ps
port skew                  19 ps           20 ps
clock slew at TT           42.1 ps         39.7 ps
cell area, utilisation     4,486 um2,      4,611 um2,
                           64.4%           64.5%
wire                       748,691 um      746,889 um
power                      199.8 mW        199.8 mW
IR drop, VDD and VSS       4.98%, under 2% 1.39%, 1.61%
router violations, DRC     0, clean        0, clean
=========================  ==============  ==============

Power and IR drop rest on the SRAMs' estimated power and on the
partition's run s3 (38.9 mW each), and are estimates. The project's flat
timing and scan shift checks were not run on this layout.
