.. ===========================================================================
.. README.rst : layout and sign-off runs and their records
.. ===========================================================================

==========
Runs
==========

1 Lane quad layout
==================

Each run below took the partition from its synthesized netlist (28,139
cells, 8,046 registers) as far as the stage named. Setup is the worst
slack at SS and hold the worst at SS and FF, both with 5% OCV and the
SRAMs' typical views derated by 10%, so they are estimates. They come from
the router's own timing of the last stage reached: placement or global
route wires, or its extraction of the routed wires. Area is the cell area
without fillers. A record gives the report lines, the cause and the fix of
each run that decided something.

=====  ============  ========  ========  ========  ========  =====  ========  ==========================
Run    Stage         WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area      Record
                                         (ps)      (edges)          (um2)
=====  ============  ========  ========  ========  ========  =====  ========  ==========================
q1     6_cts         +27.0     0         +10.0     --        --     7,052     ``lane_quad_sram_clock``
q2     6_cts         +39.0     0         +10.0     --        --     6,956     ``lane_quad_sram_clock``
q3     7_groute      +20.4     0         +7.9      21        --     7,011     ``lane_quad_route_reserve``
q4     8_droute      +18.7     0         +0.5      0         1,499  7,000     ``lane_quad_sram_pins``
q5     8_droute      +36.7     0         +9.0      0         451    6,922     ``lane_quad_sram_pins``
q6     8_droute      +20.2     0         +8.6      0         3      --        ``lane_quad_sram_pins``
q7     7_groute      +20.2     0         -2.1      1         --     6,928     ``lane_quad_route_reserve``
q8     GDS           +36.8     0         +8.1      0         0      6,981     ``lane_quad_sram_pins``
q9     GDS           +21.4     0         +9.9      0         0      6,790     ``lane_quad_scan_order``
=====  ============  ========  ========  ========  ========  =====  ========  ==========================

q4 and q6 are timed at global route, q5 and q8 on extracted wires. q6 kept
no area figure, and q7 stopped before its repair at global route.

2 Lane quad sign-off
====================

Each whole run of ``signoff run signoff/lane_quad.toml`` is listed below
with its verdict and its slack at the worst corner of either mode. The
figures of s2 stand in ``signoff.csv``, against which the check ``record``
holds later runs.

=====  ======  ========  ========  ========  =========  ==========================
Run    Layout  Verdict   Setup     Hold      Failing    Record
                         (ps)      (ps)      checks
=====  ======  ========  ========  ========  =========  ==========================
s1     q8      FAIL      +43.9     +8.3      12         ``lane_quad_signoff_1``
s2     q9      FAIL      +26.0     +9.1      3          ``lane_quad_signoff_2``
=====  ======  ========  ========  ========  =========  ==========================
