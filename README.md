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

![Routed top level with its four partitions](doc/images/treehopper_routed.png)

## Status

Both levels are signed off. The release run r1, `make signoff` in a fresh
clone of commit `4a06a18` with an empty build folder, gave SIGNOFF PASS on
`lane_quad` (26 checks) and on `treehopper` (28 checks, `levels` included),
and every one of the project's own checks passed
([runs/release_1.rst](runs/release_1.rst)). The commits after `4a06a18`
change only documents and run records. The signoff command found no locked
limits beside that clone, so its `lock` check had nothing to judge there;
`signoff lock` on the working tree of the same commit passes. CI
(`bash .ci/run`) passed in a fresh clone of `4a06a18`: 9 steps passed, 0
failed, in 19.7 minutes.

The RTL is frozen at commit `4d6204b` (section 12 of the plan). The outline
that the 54% starting utilization gives is 154.224 x 75.06 um (11,576 um2)
for the partition and 793.584 x 114.75 um (91,064 um2) for the top.

| Work | State |
|---|---|
| Specification, interface, review findings and their tests | done |
| Trial netlist and sizing (three event counters) | done |
| Full pass: scan, clock trees, routing, GDS, partition views, sign-off of both levels, the project's own checks, `make signoff` | done: release run r1 at `4a06a18` |
| RTL freeze | declared at `4d6204b` |
| Late change as an ECO on the routed partition | open: RTL, bench and interface patches in [eco/](eco/README.rst), layout ECO not done; the bench patch no longer applies to the current testbench |
| Hand-off views of the top (LEF, Liberty) | open |

The table gives each target of the specification against the figure of
release run r1 (commit `4a06a18`), in which the partition's sign-off run is
s5 and the top's is ts6. Power and IR drop rest on the SRAMs' estimated
power, and paths through the SRAMs on their typical-only timing views, so
those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at SS, 5% OCV | WNS >= 0 at 0.889 ns | +48.2 ps | r1, s5 |
| Partition hold at SS, TT and FF | WNS >= 0 | +8.1 ps (FF) | r1, s5 |
| Top setup at SS, func and shift | WNS >= 0 | +52.6 ps | r1, ts6 |
| Top hold at SS, TT and FF | WNS >= 0 | +10.1 ps (FF) | r1, ts6 |
| Flat timing across both levels, both modes | WNS >= 0 | setup +48.2 ps, hold +8.5 ps | r1, `make flat-timing` |
| Transmit throughput | >= 576 Gb/s | 576.000 Gb/s | r1, bench `test=workload` |
| Receive throughput | >= 576 Gb/s | 576.000 Gb/s | r1, bench `test=workload` |
| Receive latency, latest lane | <= 10 cycles | 8 cycles | r1, bench `test=workload` |
| Read pointers loaded after last marker | <= 7 cycles | 3 cycles | r1, bench `test=workload` |
| Line and branch coverage | >= 90% | 98.9% and 97.7% (top), 98.9% and 97.1% (partition) | r1 |
| Mutants caught | >= 85% | 28 of 30 at each level; control 19 of 20 (top), 18 of 20 (partition) | r1 |
| Scan shift through every chain | no bit wrong | 21 chains at the top, 4 a partition, 0 bits wrong | r1, `make scan-shift` |
| Control outputs after reset, four-state | none unknown | 0 of 13, RTL and netlists | r1, `make xcheck` |
| Partition starting utilization | 54% | 54.0% | r1, `make utilization-lane_quad` |
| Channels between partitions | <= 12 um | 10.368 um | r1, `make channels-treehopper` |
| SLVT share | <= 35% of cells | 5.4% partition, 5.4% both levels | r1, `make slvt` |
| Static IR drop, partition share | <= 1% | 0.31% VDD, 0.35% VSS | r1, s5 |
| Static IR drop, top share and sum | <= 2%, <= 3% | 1.39% VDD, 1.61% VSS; 1.96% summed | r1, ts6, `make ir-sum` |
| DRC and LVS | clean | clean at both levels | r1 |
| Partition cells at synthesis | nearest 22,000 (3 to 8 counters) | 27,016 at 3 counters | r1; section 11 of the plan |
| Placed cells, both levels | about 103,000 | 157,365 (4 x 30,413 + 35,713), over the estimate | r1; section 11 of the plan |

Known weaknesses are listed where they arise. Three mutants of the top's
draws and four of the partition's survive, each with its reason, and some
behaviour is not yet driven by any run (section 4 of the verification
document). The placed design is 53% larger than the specification's
estimate, because of the deskew buffers' sync and start flops and overflow
queues (section 11 of the plan). The kit's SRAMs have typical timing views
alone, so paths through them are judged with a 10% derate.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the review findings and the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), the
testbench, its coverage and mutant figures and its listed misses in
[doc/verification.rst](doc/verification.rst), and integration notes in
[doc/integration.rst](doc/integration.rst). Every layout and sign-off run is
in [runs/README.rst](runs/README.rst).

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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |

Build products go to `build/`, which may be a link to a cache folder.
