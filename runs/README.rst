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
q10    GDS           +42.9     0         +8.9      0         0      6,747     --
q11    GDS           +18.4     0         +8.9      0         0      6,392     --
q12    GDS           +40.4     0         +7.8      0         0      6,396     ``lane_quad_signoff_4``
q13    GDS           +34.8     0         +7.9      0         0      6,400     ``release_2``
q14    7_groute      +30.0     0         +5.4      2         --     --        ``cell_recovery``
q15    GDS           +38.5     0         +6.0      0         0      --        ``cell_recovery``
q16    GDS           +31.1     0         +4.8      0         0      6,366     ``cell_recovery``
q17    9_finish      +31.1     0         +4.8      0         0      6,366     ``lane_quad_noise_cures``
q18    GDS           +37.0     0         +9.4      0         0      --        ``skp_settings_at_start``
q19    GDS           +42.5     0         +10.7     0         0      --        ``skp_settings_at_start``
q20    GDS           +38.1     0         +9.3      0         0      --        ``reset_and_scrambler``
q21    GDS           +32.3     0         +6.6      0         0      --        ``reset_and_scrambler``
q22    GDS           +39.1     0         +10.2     0         0      6,369     ``reset_and_scrambler``
=====  ============  ========  ========  ========  ========  =====  ========  ==========================

q4 and q6 are timed at global route, q5 and q8 on extracted wires. q6 kept
no area figure, and q7 stopped before its repair at global route. q10 ran
q9's scripts on the outline sized after the scan swap (162.864 um wide),
and q11 the same on the netlist with three counters (27,020 cells, 154.224
um wide). q12 is q11 with M5 stripes every 1.35 um over
the SRAMs. q13 keeps the port nets untouched after buffering, as the top
does, and is the layout of release run r2.
q14 to q16 are the release 1.1 flow's partition: no buffers kept from the
timing-driven placement, the scan enable tree filled to 24 loads a leaf,
22% of M2 to M4 held back from q15 on, and the chains stitched again by
clock leaf behind the tree in q16, the partition of release 1.1. q14 is
timed at global route before its repair, which stopped on two gcell
edges over capacity. q17 is q16 again from release run r5's scan stage
with the router's noise cures kept and the routed repair always entered.
The cures added no cell, and its databases equal q16's.
q18 and q19 are the attempts at taking the transmit SKP settings at the
start, which were not kept.
q20 to q22 are the partition with the repaired scrambler: q20 with the
Galois register in the lanes, q21 with
the scrambler held as its next outputs and the seeds converted in each
lane, on a die 155.952 um wide, and q22 with the seeds converted in the
register core, the partition of record run r8.

2 Top layout
============

Each run below took the top from its synthesized netlist (15,247 cells,
5,267 registers; 15,239 cells for t12 and t13, and 15,374 with the seed
fix for t14) with the routed partition's views. The figures are as in
section 1. A run that stopped at global route is timed there before its
repair, and its overflow is that of its last route. Area is the top's own
cell area, without fillers, partitions and SRAMs.

=====  ============  ========  ========  ========  ========  =====  ========  ==========================
Run    Stage         WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area      Record
                                         (ps)      (edges)          (um2)
=====  ============  ========  ========  ========  ========  =====  ========  ==========================
t1     5_place       -1.9      -3.6      --        --        --     --        --
t2     7_groute      -491.5    -117,975  -70.0     failed    --     --        ``treehopper_route``
t3     7_groute      -74.9     -730      -50.6     1,528     --     --        ``treehopper_route``
t4     7_groute      -10.2     -21       -28.1     42        --     --        ``treehopper_clock``
t5     7_groute      -43.3     -239      -26.6     29        --     --        ``treehopper_clock``
t6     7_groute      -48.0     -245      -21.5     10        --     --        ``treehopper_clock``
t7     7_groute      -23.3     -175      -12.2     2         --     --        ``treehopper_route``
t8     GDS           +20.2     0         +8.6      0         0      4,724     ``treehopper_route``
t9     GDS           +10.7     0         +8.6      0         0      4,865     --
t10    7_groute      -30.1     -409      -25.0     3         --     --        --
t11    GDS           +21.0     0         +9.0      0         0      4,708     ``treehopper_signoff_1``
t12    GDS           +26.8     0         +10.4     0         0      5,798     ``treehopper_signoff_1``
t13    GDS           +39.9     0         +10.9     0         0      4,757     ``treehopper_signoff_1``
t14    GDS           +10.6     0         +7.4      0         0      4,704     ``treehopper_signoff_2``
t15    GDS           +19.1     0         +8.0      0         0      4,829     ``treehopper_signoff_2``
t16    GDS           +88.8     0         +5.4      0         0      4,623     ``treehopper_signoff_4``
t17    GDS           +34.6     0         +10.3     0         0      4,780     ``treehopper_signoff_4``
t18    GDS           +3.3      0         +10.5     0         0      --        ``treehopper_enable_relay``
t19    GDS           +24.6     0         +10.5     0         0      4,936     ``treehopper_enable_relay``
t20    7_groute      -190.7    -3,456    -33.0     5         --     --        ``cell_recovery``
t21    7_groute      -16.2     -24       -9.0      0         --     --        ``cell_recovery``
t22    7_groute      -41.8     -119      -9.6      0         --     --        ``cell_recovery``
t23    GDS           +30.9     0         +11.8     0         0      --        ``cell_recovery``
t24    GDS           +22.9     0         +11.7     0         0      --        ``cell_recovery``
t25    7_groute      -7.2      -15       -16.9     1         --     --        ``cell_recovery``
t26    GDS           +84.3     0         +12.8     0         0      --        ``cell_recovery``
t27    GDS           +65.4     0         +11.6     0         0      --        ``cell_recovery``
t28    GDS           +42.3     0         +8.0      0         0      --        ``cell_recovery``
t29    7_groute      -129.9    -2,657    -23.1     1         --     --        ``cell_recovery``
t30    GDS           +75.1     0         +10.7     0         0      3,849     ``cell_recovery``
t31    GDS           +58.2     0         +11.6     0         0      --        ``skp_settings_at_start``
t32    7_groute      --        --        --        5         --     --        ``skp_settings_at_start``
t35    7_groute      --        --        --        4         --     --        ``reset_and_scrambler``
t36    7_groute      --        --        --        6         --     --        ``reset_and_scrambler``
t37    7_groute      --        --        --        1         --     --        ``reset_and_scrambler``
t33    GDS           +67.1     0         +8.8      0         0      --        ``reset_and_scrambler``
t38    7_groute      --        --        --        2         --     --        ``reset_and_scrambler``
t39    7_groute      --        --        --        3         --     --        ``reset_and_scrambler``
t40    GDS           +76.2     0         +8.3      0         0      --        ``reset_and_scrambler``
t34    GDS           +88.3     0         +8.9      0         0      --        ``reset_and_scrambler``
=====  ============  ========  ========  ========  ========  =====  ========  ==========================

t1 placed the partitions of 147.312 um, t2 to t11 those of 162.864 um,
and t12 to t14 those of q11. t9 gave each level of the ``scan_en`` tree
above its leaves two loads and left one slew miss at the root's wire (347
ps against 320 ps), which t11 repairs on the routed wires. t10 tried
``BUFx12f`` cells on those levels and overflowed. t12 repaired slews to 280
ps and left 25 scan enables of the north output flops at up to 348 ps
behind leaves kept from repair; t13 leaves the whole tree to repair. The
placement of t9 read -80.0 ps, those of t11, t13 and t14 -27.5, -33.5 and
-41.3 ps, all on ``u_reg_core.rx_enable``, and that of t15 -3.1 ps. t14
has the denser grid of the record ``treehopper_signoff_1``, and t15 the M6
offset of ``treehopper_signoff_2``. t16 runs t15's scripts on the
partitions of q12, and its placement read -0.2 ps. t17 keeps the data
ports' nets untouched after buffering, as the record
``treehopper_signoff_4`` gives.
t18 and t19 route the netlist with the receive-enable relay (15,382
cells) with the partitions of q13. t19 repairs setup on the extracted wires
to 15 ps, and is the top of release run r2.
t20 to t22 ran with the partitions of q13, t23 to t30 with those of q16.
They recover the top's cells and clock for release 1.1 (no noise cures
from t25 on, SLVT clock buffers from t26, leaves of 32 registers in t27
and t28 and of 48 from t29); t30 is the top of release 1.1. The runs that
stopped at global route are timed there before their repair, with the
overflow of their last route. Area was not written down for t23 to t29.
t31 and t32 place the top on the partitions of q18 and q19; t31 came
out at 424.6 ps of ``clk`` insertion, and t32 stopped at global route.
t33 to t40 are the top of the repaired design, t35 on q20, t36 on q21 and
the rest on q22, listed in the order of their record; t33 (48 registers a
leaf) came out at 430.2 ps of ``clk`` insertion, t40 (40) at 376.2 ps and
t34 (36) at 369.4 ps, the top of record run r8.

3 Lane quad sign-off
====================

Each whole run of ``signoff run signoff/lane_quad.toml`` is listed below
with its verdict and its slack at the worst corner of either mode. The
check ``record`` holds each run to the figures in ``signoff.csv``.

=====  ======  ========  ========  ========  =========  ==========================
Run    Layout  Verdict   Setup     Hold      Failing    Record
                         (ps)      (ps)      checks
=====  ======  ========  ========  ========  =========  ==========================
s1     q8      FAIL      +43.9     +8.3      12         ``lane_quad_signoff_1``
s2     q9      FAIL      +26.0     +9.1      3          ``lane_quad_signoff_2``
s3     q11     FAIL      +23.4     +6.9      5          --
s4     q12     FAIL      +48.2     +8.1      2          ``lane_quad_signoff_4``
s5     q12     PASS      +48.2     +8.1      0          ``release_1``
s6     q13     PASS      +42.2     +8.3      0          ``release_2``
s7     q13     PASS      --        --        0          ``release_3``, section 6
s8     q13     PASS      --        --        0          ``release_3``, section 6
s9     q13     PASS      +42.2     +8.3      0          ``release_3``
s10    q16     PASS      +37.8     +4.9      0          ``release_4``
s11    q16     PASS      +37.8     +4.9      0          ``release_5``
s12    q16     PASS      +37.8     +4.9      0          ``release_6``
s13    q16     PASS      +37.8     +4.9      0          ``release_7``
s14    q22     PASS      +47.8     +9.8      0          ``release_8``
=====  ======  ========  ========  ========  =========  ==========================

s3 ran on the layout that the top's runs t12 to t14 read. Its failures
were the reset run's seed fault (bench, coverage, gate-level simulation),
IR drop of 1.004% against the partition's 1% share, and its figures
against those recorded at six counters; the mutants stayed open. s4 passed
every check. It failed only on the pending rows for its IR share and its
record, under which nothing failed any more. s5 is the partition's part of
the release run r1 (section 5). s7 to s9 ran with ``--release``, which
judges the fault entries too (7 of 7 passed in each); s7 and s8 were
earlier tries of release run r3, whose logs were lost with their machine
before their slack was written down; their ``record`` check held their
figures to r2's.

4 Top sign-off
==============

Each whole run of ``signoff run signoff/treehopper.toml`` is listed below
in the same way.

=====  ======  ========  ========  ========  =========  ==========================
Run    Layout  Verdict   Setup     Hold      Failing    Record
                         (ps)      (ps)      checks
=====  ======  ========  ========  ========  =========  ==========================
ts1    t13     FAIL      +83.4     +10.1     9          ``treehopper_signoff_1``
ts2    t14     FAIL      +32.3     +7.0      2          ``treehopper_signoff_2``
ts3    t15     FAIL      +57.5     +9.0      1          ``treehopper_signoff_3``
ts4    t16     FAIL      +96.5     +7.6      2          ``treehopper_signoff_4``
ts5    t17     OPEN      +52.6     +10.1     1          ``treehopper_signoff_4``
ts6    t17     PASS      +52.6     +10.1     0          ``release_1``
ts7    t19     PASS      +20.4     +10.3     0          ``release_2``
ts8    t19     FAIL      +20.4     +10.3     1          ``release_3``, section 6
ts9    t19     stopped   --        --        --         ``release_3``, section 6
ts10   t19     PASS      +20.4     +10.3     0          ``release_3``
ts11   t30     PASS      +91.2     +10.9     0          ``release_4``
ts12   t30     PASS      +91.2     +10.9     0          ``release_5``
ts13   t30     PASS      +91.2     +10.9     0          ``release_6``
ts14   t30     PASS      +91.2     +10.9     0          ``release_7``
ts15   t34     PASS      +100.7    +7.8      0          ``release_8``
=====  ======  ========  ========  ========  =========  ==========================

Each of ts3 to ts5 left ``levels`` failing or open, since no partition run
had yet read PASS on the same testbench. ts4 failed ``port_buffers`` as
well, and ts5's power and IR figures are not valid (see its record). ts6
is the top's part of the release run, after s5 on the same testbench.
ts8 failed ``faults`` on one entry, whose unit bench's verdict words stood
in the recipe that make echoed (record ``release_3``, section 6); ts9 was
cut off when its machine was shut down; ts10 judged all 13 fault
entries.

5 Release runs
==============

A release run is ``make signoff`` in a fresh clone with an empty build
folder: both levels from synthesis to GDS, the sign-off command on each,
and the project's own checks; from r3 on also the ECO of both levels with
its sign-off runs and checks, and the hand-off of both designs. r1 and r2
ran with ``--record`` and their figures stand in ``signoff.csv``; r3 ran
with ``--release``, which holds the figures to that record and judges the
fault entries.

=====  ========  ===================  ===================  ===========  ==================
Run    Commit    Partition            Top                  Own checks   Record
=====  ========  ===================  ===================  ===========  ==================
r1     4a06a18   s5, SIGNOFF PASS     ts6, SIGNOFF PASS    all pass     ``release_1``
r2     3e85203   s6, SIGNOFF PASS     ts7, SIGNOFF PASS    all pass     ``release_2``
r3     c76532a   s9, SIGNOFF PASS     ts10, SIGNOFF PASS   all pass     ``release_3``
r4     96dbcbf   s10, SIGNOFF PASS    ts11, SIGNOFF PASS   top's scan   ``release_4``
                                                           shift trace
r5     c91578e   s11, SIGNOFF PASS    ts12, SIGNOFF PASS   closed: all  ``release_5``
                                                           pass
r6     0fe0a57   s12, SIGNOFF PASS    ts13, SIGNOFF PASS   all pass     ``release_6``
r7     8235e2c   s13, SIGNOFF PASS    ts14, SIGNOFF PASS   all pass     ``release_7``
r8     fc5af34   s14, SIGNOFF PASS    ts15, SIGNOFF PASS   all pass     ``release_8``
=====  ========  ===================  ===================  ===========  ==================

r3 is release 1.0. In the same run the ECO levels read SIGNOFF FAIL, es4
on the ``tool:`` row of the partition's ``equiv`` alone and tes6 on
``levels`` alone (section 6).

r4 is the record run of release 1.1, with ``--record``: its figures stand
in ``signoff.csv`` from commit ``68d1fc1``. Its ECO levels read OPEN, es5
on the same pending row and tes7 on ``levels``. The top's scan shift
failed in the chain trace of both designs, which stopped at two of the
kit's clock inverters on scan feed-throughs; with the trace of commit
``b9c165d`` it passed on r4's layouts (record ``release_4``, sections 4
and 5).

r5 is release 1.1, with ``--release``: the closed design read SIGNOFF
PASS at both levels with every fault entry and the record judged, and
every project check of the closed design passed. Its ECO levels read
FAIL as in release 1.0 (es6 on the pending ``tool:`` row, tes8 on
``levels``), and its ECO checks step failed on a race of two makes over a
content stamp before four of its checks ran (record ``release_5``).

r6 is the record run of release 1.2, with ``--record``: its figures stand
in ``signoff.csv`` from commit ``8235e2c``. All four configurations read
SIGNOFF PASS, the ECO levels es7 and tes9 too, with the partition ECO's
``equiv`` against the ECO's reference netlist, which was made by hand in
the clone before its step (record ``release_6``). Its layouts are r5's
byte for byte.

r7 is release 1.2, with ``--release``, in a fresh clone of the commit that
holds r6's record: all four configurations read SIGNOFF PASS with every
fault entry (7 of 7 and 15 of 15) and the record judged, the ECO levels
es8 and tes10 too, and every step of ``make signoff`` passed. Its layouts
and figures are r6's (record ``release_7``). An earlier start of r7 on
the same commit was cut off with its machine before any verdict.

r8 is the record run of the repaired design, with ``--record``, in a fresh
clone of ``fc5af34``: both closed levels read SIGNOFF PASS and every
project check passed. Its ECO levels read FAIL, es9 on ``frozen`` alone
(a tie cell that the configuration did not list) and tes11 on ``levels``
alone; with the cell listed (commit ``64c7cd6``), es10 and tes12 ran again
in the same clone and build folder (record ``release_8``).


6 ECO runs
==========

The late change is taken into the closed layouts by ``make eco``. Run e1
edited layout q13 and kept the top's layout t19, timed again with the new
partition views. The figures are as in sections 1 and 2, and the router's
incremental global route reported no overflow figure.

=====  ============  ========  ========  ========  ========  =====  ========  ==========================
Run    Stage         WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area      Record
                                         (ps)      (edges)          (um2)
=====  ============  ========  ========  ========  ========  =====  ========  ==========================
e1     GDS           +5.7      0         +9.8      --        0      6,459     ``lane_quad_eco_1``
e2     GDS           +5.7      0         +9.8      --        0      6,459     ``release_2``
e3     GDS           +5.7      0         +9.8      --        0      6,459     ``release_3``
te1    retimed       +24.6     0         +10.5     --        --     --        ``lane_quad_eco_1``
te2    retimed       +24.6     0         +10.5     --        --     --        ``release_2``
te3    retimed       +24.6     0         +10.5     --        --     --        ``release_3``
e4     GDS           +3.6      0         +6.5      --        0      6,424     ``release_4``
te4    retimed       +81.9     0         +8.9      --        --     --        ``release_4``
e5     GDS           +3.6      0         +6.5      --        0      6,424     ``release_5``
te5    retimed       +81.9     0         +8.9      --        --     --        ``release_5``
e6     GDS           +3.6      0         +6.5      --        0      6,424     ``release_6``
te6    retimed       +81.9     0         +8.9      --        --     --        ``release_6``
e7     GDS           +3.6      0         +6.5      --        0      6,424     ``release_7``
te7    retimed       +81.9     0         +8.9      --        --     --        ``release_7``
e8     GDS           +10.1     0         +10.2     --        0      --        ``release_8``
te8    retimed       +88.3     0         +10.4     --        --     --        ``release_8``
=====  ============  ========  ========  ========  ========  =====  ========  ==========================

e2 is e1 made again by ``make eco`` in a clone of release run r2's commit,
line for line the same. The whole sign-off runs of the ECO are listed below
in the same way as in sections 3 and 4. tes1 failed ``frozen`` on a
start that compared the layout with itself, and tes2 and tes4 were
stopped by the machine's memory limit beside another top's sign-off. Up
to es6 and tes8 both ECO levels stayed open on the sign-off command's
``equiv`` of the partition, which left three untouched transmit parity
registers undecided against the patched copy's own synthesis. From es7
on, ``equiv`` compares the final netlist with the ECO's reference netlist
and proves every register (ECO record ``lane_quad_eco_1``, section 6).

=====  ======  ========  ========  ========  =========  ==========================
Run    Layout  Verdict   Setup     Hold      Failing    Record
                         (ps)      (ps)      checks
=====  ======  ========  ========  ========  =========  ==========================
es1    e1      FAIL      +12.4     +10.1     2          ``lane_quad_eco_1``
es2    e1      OPEN      +12.4     +10.1     0          ``lane_quad_eco_1``
tes1   te1     FAIL      +20.3     +10.3     1          ``lane_quad_eco_1``
es3    e2      OPEN      +12.4     +10.1     0          ``release_2``
tes2   te1     stopped   --        --        --         ``lane_quad_eco_1``
tes3   te2     OPEN      +20.3     +10.3     0          ``release_2``
tes4   te1     stopped   --        --        --         ``lane_quad_eco_1``
tes5   te1     OPEN      +20.3     +10.3     0          ``lane_quad_eco_1``
es4    e3      FAIL      +12.4     +10.1     1          ``release_3``
tes6   te3     FAIL      +20.3     +10.3     1          ``release_3``
es5    e4      OPEN      +12.8     +6.4      0          ``release_4``
tes7   te4     OPEN      +91.2     +10.9     0          ``release_4``
es6    e5      FAIL      +12.8     +6.4      1          ``release_5``
tes8   te5     FAIL      +91.2     +10.9     1          ``release_5``
es7    e6      PASS      +12.8     +6.4      0          ``release_6``
tes9   te6     PASS      +91.2     +10.9     0          ``release_6``
es8    e7      PASS      +12.8     +6.4      0          ``release_7``
tes10  te7     PASS      +91.2     +10.9     0          ``release_7``
es9    e8      FAIL      +20.7     +9.8      1          ``release_8``
tes11  te8     FAIL      +100.7    +7.8      1          ``release_8``
es10   e8      PASS      +20.7     +9.8      0          ``release_8``
tes12  te8     PASS      +100.7    +7.8      0          ``release_8``
=====  ======  ========  ========  ========  =========  ==========================

es4 and tes6 ran with ``--release``, under which the pending ``tool:`` row
fails instead of staying open; nothing else failed. e4 and te4 are the
late change on release 1.1's closed layouts q16 and t30, in record run r4
(ECO record ``lane_quad_eco_2``); es5 and tes7 ran with ``--record``.
