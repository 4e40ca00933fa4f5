.. ===========================================================================
.. treehopper_signoff_2.rst : sign-off run ts2 on layout t14
.. ===========================================================================

==========================================
Top: sign-off run ts2
==========================================

1 Findings
==========

The second whole run took 38 minutes on layout t14, with ``--record``, and
ended in SIGNOFF FAIL with 27 checks passed. The fixes of ts1 held: the
slews, crossings, gate-level runs and the RTL comparison passed, and the
denser grid took the drop of the partitions' pins from 55 mV to under
10 mV. Two checks failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1692 s
           fail drop/VDD: 4.983 % (at most 2), 34.9 mV at output29443 (788.589, 1.35)
   FAIL  levels       0 of 1 items passed, 0 s
           fail lane_quad: build/signoff/lane_quad/report.json says FAIL, but changed
           since: rtl/top/seed_table.sv, rtl/top/treehopper.sv

VSS passed. The VDD drop lay along the strip of PHY port buffers under
``u_quad3``, from 684 mV at its west end to 665 mV at its east end, while
the strips under the other partitions stayed near 690 mV. The grid's M6
pair had VDD's stripe at 1.833 to 2.121 um, which the partitions' halo cut
to a sliver of 32 nm under them, so the strip's VDD rails were fed only
from the channels, and ``u_quad3`` has none on its east side. VSS's stripe
lay whole in the strip.

``levels`` reads the partition's run s3, which failed and predates the
seed fix in the top's RTL. It needs a whole run of the partition that
passes on the same GDS and RTL.

2 Fix
=====

The top's M6 pair starts 0.3 um above the core edge, so that both
stripes lie whole in the strip below the partitions' halo and meet every
M7 strap there.

3 Figures
=========

The run's figures, beside those of ts1, are the following.

=========================  ==============  ==============
Figure                     ts1 (t13)       ts2 (t14)
=========================  ==============  ==============
setup WNS, func SS         +83.4 ps        +32.3 ps
hold WNS, SS, TT, FF       +28.1, +17.8,   +26.9, +16.0,
                           +10.1 ps        +7.0 ps
clock latency, skew        438 ps, 28 ps   436 ps, 36 ps
port skew                  16 ps           19 ps
clock slew at TT           41.9 ps         42.1 ps
cell area, utilisation     4,540 um2,      4,486 um2,
                           64.4%           64.4%
wire                       739,818 um      748,691 um
power                      199.6 mW        199.8 mW
IR drop, VDD and VSS       8.35%, 6.54%    4.98%, under 2%
slew misses at SS          14              0
router violations, DRC     0, clean        0, clean
=========================  ==============  ==============

The figures of ts2 stand in ``signoff.csv``.
