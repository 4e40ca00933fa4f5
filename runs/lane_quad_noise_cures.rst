.. ===========================================================================
.. lane_quad_noise_cures.rst : run q17, the partition with noise cures on
.. ===========================================================================

==========================================
Lane quad: noise cures counted
==========================================

1 Run
=====

The router's noise cures have been off at both levels since layouts t25
and q16, because the sign-off timing has no crosstalk term. At the top
they had been counted in layout t24 (record ``cell_recovery``, section 3),
where 2,020 of the routed repair's 2,098 buffers were cures on band nets.
No partition run had counted them, so run q17 laid out the partition once
more with the cures kept.

q17 starts from the scan stage of release run r5's partition (layout q16,
commit ``c91578e``, the same inputs as this commit) and runs placement,
the tree, global and detailed route and the finish stage with
``NOISE_CURES=1``. The finish stage gets ``ROUTED_REPAIR=1`` as well,
which enters the routed repair even where timing and limits are met and
prints its cells before and after:

.. code-block:: text

   make pnr-cures-lane_quad CURES_FROM=R5_BUILD/pnr/lane_quad PNR_THREADS=8

``R5_BUILD`` stands for release run r5's build folder. It took 80 s on
eight threads, into ``build/pnr/lane_quad_cures``.

2 Result
========

The cures added nothing. The placed DEF, the final DEF and the final
netlist of q17 are equal to q16's line for line (the DEF header aside),
and the routed repair, entered on timing that met, left the cell count as
it was. The finish stage's log reads:

.. code-block:: text

   timing: ss setup WNS 26.6 ps, TNS 0.0 ps, hold WNS 27.9 ps, TNS 0.0 ps
   timing: ff setup WNS 180.7 ps, TNS 0.0 ps, hold WNS 8.8 ps, TNS 0.0 ps
   routed repair: 31849 cells before, 31849 after
   timing: ss setup WNS 31.1 ps, TNS 0.0 ps, hold WNS 27.9 ps, TNS 0.0 ps
   timing: ff setup WNS 185.4 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps

The two runs compare as the following table shows.

=================================  ============  ============
Figure                             q16 (off)     q17 (on)
=================================  ============  ============
noise cure cells                   --            0
instances in the final database    31,849        31,849
setup WNS at SS, extracted         +31.1 ps      +31.1 ps
hold WNS at FF, extracted          +4.8 ps       +4.8 ps
global route overflow              0             0
route violations                   0             0
cell area                          6,366 um2     6,366 um2
=================================  ============  ============

At the top the cures sharpened the edges of nets that run between the
partitions and over them. Inside the partition the router made no cure
at any stage, with or without the routed repair, so its count is 0.

3 Not checked
=============

* q17 went through the finish stage alone: no GDS, views or sign-off run,
  since its database equals q16's.
* The top was not laid out again with the cures on. t24's count is of an
  earlier top flow (LVT clock tree, leaves of 24 registers), and t30, the
  top of release 1.1, was laid out with the cures off alone.
* No other seed was drawn.
