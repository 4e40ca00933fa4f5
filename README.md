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

Both levels of the closed design are signed off again after the review of
the first release. Release run r2, `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of commit `3e85203` beside the working checkout with an
empty build folder, gave SIGNOFF PASS on `lane_quad` (28 checks, `lock` and
`goals` judged) and on `treehopper` (29 checks, `levels` and `goals`
judged), and every one of the project's own checks passed
([runs/release_2.rst](runs/release_2.rst); flat timing was run again in
the same clone after a mistaken stop of the run). The layouts it rebuilt
are q13 and t19, line for line those of the working machine. Every figure
below comes from that commit. The commits after it add two fault tests to
the bench (`5eb9541`), state the order of a read and a held write in
interface section 8.1, and change documents and run records; the sign-off
command has not run on them.

The late change is taken as an ECO on the closed databases (`make eco`).
In release run r2's second clone, the partition's ECO (run e2) kept 99.99%
of the closed partition's cells in place, added 511 cells and removed 4,
and its sign-off read SIGNOFF OPEN: 28 checks passed, and the command's own
equivalence proof left three transmit parity registers that the change
does not touch undecided against the resynthesized netlist. That item
stands in `signoff/pending` as a `tool:` row, and the project's
equivalence check of the placed ECO netlist against the patched RTL stands
in for it ([runs/lane_quad_eco_1.rst](runs/lane_quad_eco_1.rst)). The top
keeps its layout t19 and is timed again with the ECO partition's views.
The top ECO's sign-off in the same clone read SIGNOFF OPEN: 29 checks
passed (setup +20.3 ps, hold +10.3 ps at FF), and `levels` stays open only
because the partition's run is open. Neither ECO level is therefore signed
off.

Release 1.0 is not declared. `signoff run --release` was not run on any
configuration, and the ECO levels stay open on the sign-off command's
limit above.

The RTL is frozen at commit `4d6204b`. One change followed, for finding R1
of the review of release r1 (section 12 of the plan): the receive enables
pass a relay stage on their way to the alignment search
([runs/treehopper_enable_relay.rst](runs/treehopper_enable_relay.rst)).
The outline that the 54% starting utilization gives, 154.224 x 75.06 um
(11,576 um2) for the partition and 793.584 x 114.75 um (91,064 um2) for the
top, stands in the locked limits as a goal, which both levels meet.

| Work | State |
|---|---|
| Specification, interface, review findings and their tests | done; finding R1 added after release r1 |
| Trial netlist and sizing (three event counters) | done |
| Full pass of both levels, the project's own checks, `make signoff` | done: release run r2 at `3e85203` (r1 at `4a06a18` before it) |
| RTL freeze | declared at `4d6204b`; one change since, for finding R1 |
| Late change as an ECO on the routed partition | partition ECO done and signed off but for the tool row (SIGNOFF OPEN, run e2 of release run r2); top ECO SIGNOFF OPEN on `levels` alone (29 checks passed) |
| Hand-off views (`make handoff`): LEF, Liberty a corner, netlists, SPEF, SDC by mode, flat GDS, flat timing | done for the closed design on release run r1's products; not run on r2 or on the ECO design |
| Release 1.0 (`signoff run --release` on every configuration) | open |

The table gives each target of the specification against the figures of
release run r2 (commit `3e85203`), in which the partition's sign-off run is
s6 and the top's is ts7, and of the ECO design where it differs. Power and
IR drop rest on the SRAMs' estimated power, and paths through the SRAMs on
their typical-only timing views, so those figures are estimates.

| Target | Limit | Closed design (r2) | ECO design |
|---|---|---|---|
| Partition setup at SS, 5% OCV | WNS >= 0 at 0.889 ns | +42.2 ps (s6) | +12.4 ps (e2) |
| Partition hold at SS, TT and FF | WNS >= 0 | +8.3 ps at FF (s6) | +10.1 ps at FF (e2) |
| Top setup at SS, func and shift | WNS >= 0 | +20.4 ps (ts7) | +20.3 ps (r2 clone, OPEN) |
| Top hold at SS, TT and FF | WNS >= 0 | +10.3 ps at FF (ts7) | +10.3 ps at FF (r2 clone, OPEN) |
| Flat timing across both levels, both modes | WNS >= 0 | setup +26.5 ps, hold +10.0 ps (`make flat-timing`) | setup +12.4 ps, hold +10.1 ps (e1, working build) |
| Transmit and receive throughput | >= 576 Gb/s | 576.000 Gb/s each (bench `test=workload`) | same bench on the patched RTL |
| Receive latency, latest lane | <= 10 cycles | 8 cycles | 8 cycles |
| Read pointers loaded after last marker | <= 7 cycles | 3 cycles | 3 cycles |
| Line and branch coverage | >= 90% | 99.4% and 98.6% (top), 99.3% and 97.5% (partition) | 99.3% and 97.6% (partition, patched RTL) |
| Mutants caught | >= 85% | 29 of 30 (top), 28 of 30 (partition); control 19 of 20 at each level | 29 of 30, control 19 of 20 (partition, patched RTL) |
| Scan shift through every chain | no bit wrong | 21 chains at the top, 4 a partition, 0 bits wrong | 0 of 7,679 bits wrong a partition, 0 of 44,551 at the top (e1, working build) |
| Control outputs after reset, four-state | none unknown | 0 of 13, RTL and netlists | -- |
| Partition starting utilization | 54% | 54.0% | unchanged |
| Channels between partitions | <= 12 um | 10.368 um | unchanged |
| SLVT share | <= 35% of cells | 6.1% partition, 6.4% both levels | 6.0% partition, 6.4% both levels (e1, working build) |
| Static IR drop, partition share | <= 1% | 0.31% VDD, 0.35% VSS (s6) | 0.35% VSS (e2) |
| Static IR drop, top share and sum | <= 2%, <= 3% | 1.39% VDD, 1.61% VSS (ts7); 1.96% summed (`make ir-sum`) | 1.96% summed (e1, working build) |
| DRC and LVS | clean | clean at both levels | clean (partition, e2) |
| Partition cells kept in place by the ECO | >= 95% | -- | 99.99% of 32,427 (511 cells added, 4 removed, 26 resized, none moved) |
| Partition cells at synthesis | nearest 22,000 (3 to 8 counters) | 27,016 at 3 counters | -- |
| Placed cells, both levels | about 103,000 | 159,307 (4 x 30,414 + 37,651), over the estimate | 30,921 a partition |

Known weaknesses are listed where they arise. The placed design is 55%
over the specification's estimate: synthesis alone is 20% over it, because
of the deskew buffers' sync and start flops and overflow queues, and
layout adds placement buffers on the strip-long buses and hold cells on the
PHY pins and scan links (section 11 of the plan,
[runs/treehopper_cells.rst](runs/treehopper_cells.rst)). Two mutants of
the top's draws and three of the partition's survive with their reasons, and
three of the twenty fault entries that undo review fixes were not caught
by the bench of `3e85203`; the bench of `5eb9541` catches two of them, and
the request-tag fault stays uncaught, since no run found shows it at the
pins (section 4 of the verification document). The kit's
SRAMs have typical timing views alone, so paths through them are judged
with a 10% derate.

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
the sign-off command `signoff`, which judges every level and is the only
source of a sign-off verdict.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and (top) mutant checks, synthesis and placement of the partition with its floorplan and scan targets, equivalence of the placed netlist, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make pnr-route-lane_quad pnr-views` | partition layout to GDS, with its abstract and one timing view a corner |
| `make pnr-route-treehopper` | top layout to GDS, with the routed partitions merged |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, channels, summed IR drop, flat timing |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks, then `make eco` (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make eco` | the late change on the closed databases of both levels, the sign-off command on each ECO level and the project's checks on the ECO design ([eco/](eco/README.rst)) |

Build products go to `build/`, which may be a link to a cache folder.
