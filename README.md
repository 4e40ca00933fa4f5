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

**Release 1.1 is in progress** (cell and clock recovery, no change of
function). Its layout flow stands at commit `96dbcbf`: the router's own
figures of its layouts q16 and t30 give 145,016 placed cells (29,836 a
partition, 25,672 at the top, 1,301 hold cells there) and put the latest
`clk` register of the top's slow view 392.4 ps after the pin
([runs/cell_recovery.rst](runs/cell_recovery.rst)). Its record run
(`make signoff SIGNOFF_FLAGS=--record`) and release run are not yet
written down; until they are, every sign-off figure and verdict below is
release 1.0's.

**Release 1.0 is commit `c76532a`.** Its release run r3,
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of that commit
beside the working checkout with an empty build folder, rebuilt the closed
design and the ECO design from RTL to GDS, ran the sign-off command with
the release bars on all four configurations, and ran the project's own
checks and the hand-off of both designs
([runs/release_3.rst](runs/release_3.rst)). Its verdicts:

```
SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS treehopper: 31 passed; not applicable: frozen, antenna, rebuilt
SIGNOFF FAIL lane_quad_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
SIGNOFF FAIL treehopper_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
```

The closed design is signed off at both levels with the release bars:
each of its twenty fault entries made its named bench run fail, and its
figures matched the record of release run r2. Every figure below comes
from release run r3 at `c76532a`. The commits after it change run
records and documents, and add one check to the placement targets of both
levels (`make pnr-check-LEVEL`): every row must have an M1 and an M2 rail
of one net along both edges, VDD and VSS apart, which the placement
targets did not check before. The release run did not run it;
run afterwards on r3's placed layouts it passed on all 657 rows of the
partition and 2,627 of the top, and it fails on a copy with one rail
deleted (`make pnr-check-rails-case`, a CI step).

The ECO design is **not signed off**. Its partition fails one check, the
sign-off command's own equivalence proof of the ECO's final netlist against
the resynthesized patched RTL, which leaves three transmit parity registers
that the change does not touch undecided (7,606 of 7,609 registers
proved). These are the closed netlist's 32-bit parity trees, which the
resynthesis builds in another order, and the command's solver leaves them
undecided at its own limit in every run; the row stands in
`signoff/pending` with a reason that starts with `tool:`, and under
`--release` an open row fails. Standing in for it, the project's
equivalence check (`make equiv-lane_quad_eco`, [tools/](tools/README.rst))
proved the whole final ECO netlist equal to the patched RTL in the same
run, and the command's `rtl` check of that netlist against the patched
RTL passed. The top ECO passes every check but `levels`, which fails
only because it reads the partition ECO's verdict. Every project check
passed on the ECO design as on the closed one.

The late change went into the closed partition layout as a scripted ECO
(`make eco`): 99.99% of the partition's 32,427 cells kept their places,
511 cells were added, 4 removed and 26 resized, and the abstract and pins
are unchanged. The top keeps its layout and is timed again with the ECO
partition's views, and its GDS merges the ECO partition's
([runs/lane_quad_eco_1.rst](runs/lane_quad_eco_1.rst)).

![ECO partition: kept, resized and added cells against the closed layout](doc/images/lane_quad_eco.png)

The RTL of the closed design is frozen at commit `4d6204b`, with one change
since, for finding R1 of the review of release r1 (section 12 of the plan):
the receive enables pass a relay stage on their way to the alignment
search ([runs/treehopper_enable_relay.rst](runs/treehopper_enable_relay.rst)).
The late change is held as patches in [eco/](eco/README.rst) that apply to
a copy. The outline that the 54% starting utilization gives, 154.224 x
75.06 um (11,576 um2) for the partition and 793.584 x 114.75 um
(91,064 um2) for the top, stands in the locked limits as a goal, which
both levels meet.

| Work | State |
|---|---|
| Specification, interface, review findings and their tests | done |
| Full pass of both levels, the project's own checks, `make signoff` | done: release run r3 at `c76532a` (r1 and r2 before it) |
| RTL freeze | declared at `4d6204b`; one change since, for finding R1 |
| Late change as an ECO on the routed partition, all four instances | done; signed off but for the command's equivalence row (`tool:`), SIGNOFF FAIL under `--release` at both ECO levels |
| Hand-off views (`make handoff`) of the closed and the ECO design | done on release run r3's products, every check passed |
| Release 1.0 (`signoff run --release` on every configuration) | run at `c76532a`: closed design PASS at both levels, ECO design FAIL on the `tool:` row alone |

### Open

- The ECO design is not signed off by the sign-off command, for the
  `tool:` row above (`signoff/pending`). It was tried again in release run
  r3 with the same outcome.
- The placed design is 55% over the specification's estimate of 103,000
  cells (159,307 closed, 161,335 after the ECO): synthesis alone is 20%
  over it, because of the deskew buffers' sync and start flops and
  overflow queues, and layout adds placement buffers on the strip-long
  buses and hold cells on the PHY pins and scan links (section 11 of the
  plan, [runs/treehopper_cells.rst](runs/treehopper_cells.rst)).
- The kit's SRAMs have typical timing views and estimated power alone, so
  paths through them are judged with a 10% derate, and power and IR drop
  are estimates.
- The request-tag fault of the AXI4-Lite slave is shown only by the
  slave's own bench, not at the block's pins; the order of a read and a
  held write of interface section 8.1 is not asserted by the bench; two
  mutants of the top's draws (22, 99) and three of the partition's (1, 31,
  95) survive, with their reasons (section 4 of the verification
  document).
- The reset-release check compares the partitions with each other.

### Targets

The table gives each target of the specification against the figures of
release run r3 at `c76532a`: sign-off runs s9 (partition) and ts10 (top)
for the closed design, es4 and tes6 for the ECO design, and the project's
checks of the same run.

| Target | Limit | Closed design (r3) | ECO design (r3) |
|---|---|---|---|
| Partition setup at SS, 5% OCV | WNS >= 0 at 0.889 ns | +42.2 ps (s9) | +12.4 ps (es4) |
| Partition hold at SS, TT and FF | WNS >= 0 | +8.3 ps at FF (s9) | +10.1 ps at FF (es4) |
| Top setup at SS, func and shift | WNS >= 0 | +20.4 ps (ts10) | +20.3 ps (tes6) |
| Top hold at SS, TT and FF | WNS >= 0 | +10.3 ps at FF (ts10) | +10.3 ps at FF (tes6) |
| Flat timing across both levels, both modes | WNS >= 0 | setup +26.5 ps, hold +10.0 ps | setup +12.4 ps, hold +10.1 ps |
| Transmit and receive throughput | >= 576 Gb/s | 576 Gb/s each (bench `test=workload`) | 576 Gb/s each |
| Receive latency, latest lane | <= 10 cycles | 8 cycles | 8 cycles |
| Read pointers loaded after last marker | <= 7 cycles | 3 cycles | 3 cycles |
| Line and branch coverage | >= 90% | 99.4% and 98.6% (top), 99.3% and 97.5% (partition) | 99.4% and 98.6% (top), 99.3% and 97.6% (partition) |
| Mutants caught | >= 85% | 29 of 30 (top), 28 of 30 (partition); control 19 of 20 at each level | 29 of 30 at each level; control 19 of 20 |
| Fault entries caught | all | 13 of 13 (top), 7 of 7 (partition) | none listed for the ECO |
| Scan shift through every chain | no bit wrong | 0 of 7,671 bits a partition, 0 of 44,499 at the top | 0 of 7,679 a partition, 0 of 44,551 at the top |
| Control outputs after reset, four-state | none unknown | 0 of 13, RTL and netlists | 0 of 13, patched RTL and netlists |
| Partition starting utilization | 54% | 54.0% | unchanged |
| Channels between partitions | <= 12 um | 10.368 um | unchanged |
| SLVT share | <= 35% of cells | 6.1% partition, 6.4% both levels | 6.0% partition, 6.4% both levels |
| Static IR drop, partition share | <= 1% | 0.31% VDD, 0.35% VSS (s9) | 0.31% VDD, 0.35% VSS (es4) |
| Static IR drop, top share and sum | <= 2%, <= 3% | 1.39% VDD, 1.61% VSS (ts10); 1.96% summed | 1.39% VDD, 1.62% VSS (tes6); 1.96% summed |
| Power at TT, workload run | estimate | 200.2 mW | 200.4 mW |
| DRC and LVS | clean | clean at both levels | clean at both levels |
| Partition cells kept in place by the ECO | >= 95% | -- | 99.99% of 32,427 (511 added, 4 removed, 26 resized, none moved) |
| Partition cells at synthesis | nearest 22,000 (3 to 8 counters) | 27,016 at 3 counters | 27,112 resynthesized |
| Placed cells, both levels | about 103,000 | 159,307 (4 x 30,414 + 37,651), over the estimate | 161,335 (4 x 30,921 + 37,651) |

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
the sign-off command `signoff` (version 1.6d in release run r3), which
judges every level and is the only source of a sign-off verdict.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and (top) mutant checks, the AXI4-Lite slave's own bench, synthesis and placement of the partition with its floorplan, rail and scan targets and the rail check's bad-input case, equivalence of the placed netlist, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make pnr-route-lane_quad pnr-views` | partition layout to GDS, with its abstract and one timing view a corner |
| `make pnr-route-treehopper` | top layout to GDS, with the routed partitions merged |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, channels, summed IR drop, flat timing |
| `make eco` | the late change on the closed databases of both levels, the sign-off command on each ECO level and the project's checks on the ECO design (`make eco-checks`, [eco/](eco/README.rst)) |
| `make handoff` | the hand-off of the closed and the ECO design side by side under `build/handoff/` ([doc/integration.rst](doc/integration.rst)); `make flat-timing-compare` compares their flat timing |
| `make signoff` | release 1.0's one command: both designs from a clean checkout to GDS, the ECO included, the sign-off command on all four configurations one at a time (`lane_quad`, `treehopper`, `lane_quad_eco`, `treehopper_eco`), with the project's checks of both designs and both hand-offs beside them; each step's exit status goes to `build/signoff/status/`, and the target fails if any step is missing or failed. `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`; the command takes the two only in runs of their own |

A whole `make signoff` took about 2 h 16 min on this machine's 15 cores in
release run r3.

Build products go to `build/`, which may be a link to a cache folder.
