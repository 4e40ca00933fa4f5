# Treehopper-PCS

Treehopper-PCS is the 16-lane stimulus and deskew checker of a PCIe Gen5
x16 exerciser, in ASAP7 at 1.125 GHz. It drives sixteen PIPE-style transmit
lanes with 128b/130b framing, scrambling and SKP, EIEOS, SDS and EDS
insertion, checks sixteen receive lanes (sync headers, ordered sets, SKP
length, interval and LFSR, a CRC-32 payload signature and event counters),
removes up to 256 cycles of skew between them in one two-port SRAM a lane,
and hands the aligned stream to the trace engine. Four hardened lane-quad
partitions (`lane_quad`) sit under the top level (`treehopper`), which holds
the alignment search, lane reversal, the payload and error-log SRAMs and the
AXI4-Lite registers.

![Top level with its four partitions, SRAMs, band regions and the cells of both levels](doc/images/treehopper_overview.png)

## Status

**Release 1.2 is commit `8235e2c`.** After it, two faults of the RTL were
repaired at both levels and both designs laid out again; that work is not
a release. Record run r8 (`make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of `fc5af34` beside the working checkout, with an empty build
folder; [runs/release_8.rst](runs/release_8.rst)) gave:

```
SIGNOFF PASS lane_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS treehopper: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
SIGNOFF PASS lane_quad_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
SIGNOFF PASS treehopper_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
```

The closed design's verdicts, its project checks and its hand-off are
steps of that `make signoff` (1 h 1 min), which passed them all. The
ECO levels first read FAIL there, the partition on `frozen` alone, on a
tie cell of event 14 that the configuration did not list under the name
the repaired netlist gives it, and the top on `levels` for that reason;
with the cell listed (commit `64c7cd6`) both were run again with
`--record` in the same clone and build folder and read PASS, and the
ECO design's hand-off was made again after them. The figures in this
README come from record run r8 at `fc5af34` (its ECO sign-off runs es10
and tes12 at `64c7cd6`, on the same layouts) unless they name another
run. The sign-off bars of a release (fault entries, figures held to a
record) were not applied, since the record is what r8 wrote. The
partition ECO's `equiv` proved 7,609 of 7,609 registers, 373 of 373
outputs and 584 of 584 macro inputs of the final ECO netlist against the
ECO's reference netlist. The commits after `fc5af34` change no RTL and no
layout: they list that tie cell, write one fault patch again without fuzz,
add the access timing checks to `make bench-reset-skew` and bring the
documents to r8's figures.

Changes since release 1.2 (layout and bench runs in
[runs/reset_and_scrambler.rst](runs/reset_and_scrambler.rst)):

- Resets across domains. The core reset seen on `aclk` and the AXI4-Lite
  reset seen on `clk` are each registered once more on the reading clock,
  so all readers of one copy take it at the same edge, and the AXI4-Lite
  readies come from registers. The readies fall at the first `aclk` edge
  after either reset asserts and rise at the third after the later
  release (interface section 7).
- Scrambler. The lanes follow the PCI Express 128b/130b Galois register and
  per-lane seeds (interface section 3.3); lane 0's first zero-payload data
  word is `06C62675`. The lanes hold the scrambler as its next 23 outputs
  and the register core converts seeds on write and read, which keeps the
  partition in its 154.224 x 75.06 um outline.
- Layout. The top's global route takes up to eight draws, and its clock
  leaves up to 36 registers.
- Interface document. It states the start and stop latency, `TX_BUSY`,
  payload rows, reserved bits, the checks' block, deskew capacity, the
  error log's queue, the reset latencies, the register core's execution
  and read cycles at the AXI4-Lite pins (section 7), and `SKP_BLOCKS` and
  `SKP_LEN` as read in every block.
- `make bench-reset-skew` checks interface section 7 on the whole top:
  each reset alone in mid-traffic with one group of readers 200 ps late,
  the ready latencies, the seed window, and the register bridge's access
  timing.

The targets of release 1.1, against release 1.0 (release run r3),
release 1.2 (release run r7) and the repaired design (record run r8):

| Figure | Release 1.0 (r3) | Release 1.2 (r7) | Repaired (r8) | Target |
|---|---|---|---|---|
| Placed cells, both levels (fillers and taps aside) | 159,307 | 145,016 | 146,530 | at most 150,000 |
| Top placed cells | 37,651 | 25,672 | 26,626 | at most 30,000 |
| Partition placed cells | 30,414 | 29,836 | 29,976 | at most 30,000 |
| Top hold cells | 5,538 | 1,301 | 1,631 | at most 2,500 |
| `clk` insertion at SS, latest register of the top's timing view | 465.0 ps | 392.4 ps | 369.4 ps | at most 400 ps |
| Power at TT, workload run | 200.2 mW | 199.8 mW | 199.2 mW | not above 200.2 mW |
| Setup, partition / top / flat (worst of both modes) | +42.2 / +20.4 / +26.5 ps | +37.8 / +91.2 / +37.8 ps | +47.8 / +100.7 / +47.8 ps | met |
| Hold, partition / top / flat (worst of both modes) | +8.3 / +10.3 / +10.0 ps | +4.9 / +10.9 / +8.8 ps | +9.8 / +7.8 / +7.8 ps | met |

The placed-cell and power targets stand as goals in the closed
configurations. How release 1.1 reached them is in
[runs/cell_recovery.rst](runs/cell_recovery.rst).

The late change goes into the closed partition as a scripted ECO
(`make eco`): 99.99% of 31,989 cells keep their places, 480 cells are added, 4 removed and none resized, and the abstract and pins are unchanged
([runs/lane_quad_eco_2.rst](runs/lane_quad_eco_2.rst)).

![ECO partition: kept, resized and added cells against the closed layout](doc/images/lane_quad_eco.png)

The RTL was frozen at commit `4d6204b` for release 1.0. Two changes came
after it: the receive enables' relay stage, for finding R1 of the review
of release r1 (section 12 of the plan), and the repair of the resets and
the scrambler above. The late change is held as patches in
[eco/](eco/README.rst) that apply to a copy. The outline that the 54%
starting utilization gives, 154.224 x 75.06 um (11,576 um2) for the
partition and 793.584 x 114.75 um (91,064 um2) for the top, stands in the
locked limits as a goal, which both levels meet. Releases 1.0 (commit
`c76532a`), 1.1 (`c91578e`) and 1.2 (`8235e2c`) stay buildable and named.

| Work | State |
|---|---|
| Specification, interface, review findings and their tests | done; the interface states the repaired design, erratum E1's check still a listed miss |
| Full pass of both levels, the project's own checks, `make signoff` | done: release runs r3 (1.0), r5 (1.1) and r7 (1.2), record runs r4, r6 and r8 (repaired design); every step of r8 passed but the ECO levels, which passed when run again |
| Reset crossing and scrambler repair | done at `fc5af34`, both levels laid out again (q22, t34), the ECO redone on them |
| Late change as an ECO on the routed partition, all four instances | done, on the repaired design in record run r8 |
| Hand-off views (`make handoff`) of the closed and the ECO design | done on record run r8's products, every check passed |
| Release 1.2 (`signoff run --release` on every configuration) | run at `8235e2c` (release run r7): SIGNOFF PASS on all four configurations |
| A release of the repaired design | not run |

### Open

The misses stand in `signoff/pending` with their figures, as rows of the
project's own (keys `project:...`, which name no sign-off check).

- Erratum E1: the transmitter reads `SKP_BLOCKS` and `SKP_LEN` in every
  block, as interface section 4.1 now states, where its earlier text had
  them taken at the start. The check that holds the transmitter to the
  settings of its start stays a listed miss (`make bench-erratum-e1`), and
  taking them at the start needed the power and clock insertion of the top
  recovered again (record
  [runs/skp_settings_at_start.rst](runs/skp_settings_at_start.rst)).
- The placed design is 42% over the specification's estimate of 103,000
  cells (146,530 closed, 148,434 after the ECO, record run r8): synthesis
  alone is 20% over it, because of the deskew buffers' sync and start flops
  and overflow queues, and layout adds repeaters on the strip-long buses,
  port buffers and hold cells (section 11 of the plan). The partition is 24
  cells inside its own target of 30,000.
- The kit's SRAMs have typical timing views and estimated power alone, so
  paths through them are judged with a 10% derate, and power and IR drop
  are estimates (integration notes, section 6).
- The top's layout rests on chance in two places: its global route left
  one track over on one to six gcell edges at `u_quad0`'s north-west corner
  in most draws (five of eight here), and its clock latency moved by up to
  61 ps between trees of the same placement (t33 to t34). The repaired
  design is 30.6 ps inside the 400 ps insertion target.
- Crosstalk is not analysed: the router's noise cures are off at both
  levels and the sign-off timing has no crosstalk term. The strip buses
  run up to 76.5 um beside each other on adjacent tracks (integration
  notes, section 8; measured on release 1.2's layout).
- The request-tag fault of the AXI4-Lite slave is shown only by the
  slave's own bench, and the reset split only by a bench that reaches
  inside the design (`make bench-reset-skew`), at one delay of 200 ps.
  Four mutants of the top's draw (20, 22, 24, 99) and two of the
  partition's (1, 95) survive, with their reasons (section 4 of the
  verification document). Some meetings of section 3.4 are asserted away
  from their cycle, and the release cycle of the top's own core-clock units
  is not checked at the pins (verification notes, section 4.2).
- The fault entries run only at a release, so r8 did not plant them; each
  was applied to the current sources and caught by its named run in the
  simulator (verification notes, section 4.3).

### Targets

The table gives each target of the specification against the figures of
record run r8 at `fc5af34` (the repaired design): sign-off runs s14
(partition) and ts15 (top) for the closed design, es10 and tes12 for the
ECO design, and the project's checks of the same run. Release 1.2's are
in [runs/release_7.rst](runs/release_7.rst) and release 1.0's in
[runs/release_3.rst](runs/release_3.rst).

| Target | Limit | Closed design (r8) | ECO design (r8) |
|---|---|---|---|
| Partition setup at SS, 5% OCV | WNS >= 0 at 0.889 ns | +47.8 ps (s14) | +20.7 ps (es10) |
| Partition hold at SS, TT and FF | WNS >= 0 | +9.8 ps at FF (s14) | +9.8 ps at FF (es10) |
| Top setup at SS, func and shift | WNS >= 0 | +100.7 ps (ts15) | +100.7 ps (tes12) |
| Top hold at SS, TT and FF | WNS >= 0 | +7.8 ps at FF (ts15) | +7.8 ps at FF (tes12) |
| Flat timing across both levels, both modes | WNS >= 0 | setup +47.8 ps, hold +7.8 ps | setup +20.7 ps, hold +7.8 ps |
| Transmit and receive throughput | >= 576 Gb/s | 576 Gb/s each (bench `test=workload`) | 576 Gb/s each |
| Receive latency, latest lane | <= 10 cycles | 8 cycles | 8 cycles |
| Read pointers loaded after last marker | <= 7 cycles | 3 cycles | 3 cycles |
| Line and branch coverage | >= 90% | 99.4% and 98.6% (top), 99.3% and 97.5% (partition) | 99.4% and 98.6% (top), 99.3% and 97.6% (partition), patched RTL |
| Mutants caught | >= 85% | 27 of 30 (top), 29 of 30 (partition); control 19 of 20 at each level | 27 of 30 (top), 29 of 30 (partition); control 19 of 20 at each level |
| Fault entries caught | all | 15 of 15 (top), 7 of 7 (partition), by hand in the simulator; not planted by r8 | none listed for the ECO |
| Scan shift through every chain | no bit wrong | 0 of 7,671 bits a partition, 0 of 44,496 at the top | 0 of 7,679 a partition, 0 of 44,548 at the top |
| Control outputs after reset, four-state | none unknown | 0 of 13, RTL and netlists | 0 of 13, patched RTL and netlists |
| Partition starting utilization | 54% | 54.1% | unchanged |
| Channels between partitions | <= 12 um | 10.368 um | unchanged |
| SLVT share | <= 35% of cells | 4.4% partition, 5.0% both levels | 4.3% partition, 4.9% both levels |
| Static IR drop, partition share | <= 1% | 0.37% VDD, 0.36% VSS (s14) | 0.38% VDD, 0.36% VSS (es10) |
| Static IR drop, top share and sum | <= 2%, <= 3% | 1.38% VDD, 1.61% VSS (ts15); 1.97% summed | 1.39% VDD, 1.61% VSS (tes12); 1.97% summed |
| Power at TT, workload run | estimate | 199.2 mW | 199.5 mW |
| DRC and LVS | clean | clean at both levels | clean at both levels |
| Partition cells kept in place by the ECO | >= 95% | -- | 99.99% of 31,989 (480 added, 4 removed, none resized or moved) |
| Partition cells at synthesis | nearest 22,000 (3 to 8 counters) | 27,092 at 3 counters | the reference netlist of the ECO 28,286 |
| Placed cells, both levels | about 103,000 | 146,530 (4 x 29,976 + 26,626), over the estimate | 148,434 (4 x 30,452 + 26,626) |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the review findings and the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), the
testbench, its coverage and mutant figures and its listed misses in
[doc/verification.rst](doc/verification.rst), and what the chip integrator
receives in [doc/integration.rst](doc/integration.rst). Every layout and
sign-off run is in [runs/README.rst](runs/README.rst), and the pictures are
listed in [doc/images/README.rst](doc/images/README.rst).

## Building and testing

The flow needs the machine's installed tools: the team tools of
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout and
the sign-off command `signoff` (version 1.6d in runs r3 to r8), which
judges every level and is the only source of a sign-off verdict.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and (top) mutant checks, the AXI4-Lite slave's own bench, the bench of interface section 7's resets and access timing (`make bench-reset-skew`), erratum E1's listed miss, synthesis and placement of the partition with its floorplan, rail and scan targets and the rail check's bad-input case, equivalence of the placed netlist, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make pnr-route-lane_quad pnr-views` | partition layout to GDS, with its abstract and one timing view a corner |
| `make pnr-route-treehopper` | top layout to GDS, with the routed partitions merged |
| `make pnr-insertion-treehopper` | the clock insertion delays of the top's timing views, the latest `clk` register at SS held to release 1.1's 400 ps |
| `make pnr-parallel-runs` | the longest runs of the top's strip buses beside each other and beside other nets on adjacent tracks, in the routed top |
| `make pnr-cures-lane_quad` | the partition from its scan stage through the routed repair with the router's noise cures on, in a folder of its own |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, channels, summed IR drop, flat timing |
| `make eco` | the late change on the closed databases of both levels, the sign-off command on each ECO level and the project's checks on the ECO design (`make eco-checks`, [eco/](eco/README.rst)) |
| `make handoff` | the hand-off of the closed and the ECO design side by side under `build/handoff/` ([doc/integration.rst](doc/integration.rst)); `make flat-timing-compare` compares their flat timing |
| `make signoff` | the release's one command: both designs from a clean checkout to GDS, the ECO included, the sign-off command on all four configurations one at a time (`lane_quad`, `treehopper`, `lane_quad_eco`, `treehopper_eco`), with the project's checks of both designs and both hand-offs beside them; each step's exit status goes to `build/signoff/status/`, and the target fails if any step is missing or failed. `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`; the command takes the two only in runs of their own |

A whole `make signoff` took about 2 h 16 min on this machine's 15 cores in
release run r3, 1 h 54 min in record run r4, 1 h 55 min in release run r5,
2 h 13 min in record run r6, 2 h 12 min in release run r7 and 1 h 1 min in
record run r8.

Build products go to `build/`, which may be a link to a cache folder.
