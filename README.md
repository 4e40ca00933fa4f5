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

**Release 1.2 is commit `8235e2c`.** It signs off the ECO design against the
netlist that it was built from and holds the testbench to the interface
where requests meet and through every reset. The closed design's RTL,
constraints and limits are those of release 1.1, and so are its flow
scripts but for two switches, off by default, with which run q17 counted
the partition's noise cures. Its layouts came out byte for byte the same.
Release run r7 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
that commit beside the working checkout, with an empty build folder, 2 h
12 min; [runs/release_7.rst](runs/release_7.rst)) gave:

```
SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS treehopper: 31 passed; not applicable: frozen, antenna, rebuilt
SIGNOFF PASS lane_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS treehopper_eco: 31 passed; not applicable: antenna, rebuilt, faults
```

Both designs, the closed and the ECO one, are signed off at both levels
with the release bars: every fault entry caught (7 of 7 in the partition,
15 of 15 at the top), every figure held to the record that record run r6
wrote ([runs/release_6.rst](runs/release_6.rst)), and every step of
`make signoff` passed, the project's checks and both hand-offs included.
The partition ECO's `equiv` proved 7,609 of 7,609 registers, 373 of 373
outputs and 584 of 584 macro inputs of the final ECO netlist against the
ECO's reference netlist. The final DEFs of r7 are those of r6, r5 and r4
byte for byte. The figures in this README come from release run r7 at
`8235e2c` unless they name another run. The commits after `8235e2c`
change the documents, list the project's own misses in `signoff/pending`
and write one bench task once where it stood twice (the stop with a
restart); on that bench `make check-treehopper` and `make
check-lane_quad` passed with the same coverage at both levels, the
mutant check gave the same figures and survivors at both levels (top 22
and 99, partition 1, 31 and 95), the ECO copy's bench passed (15 of 15
items), and no layout or whole sign-off run was
made again.

What release 1.2 changes:

- The ECO's reference netlist. `eco/reference.py` writes the closed
  synthesis netlist with the fan-in cones of the registers and enables
  that the change touches taken from the patched copy's synthesis, and
  `files.synth` of `signoff/lane_quad_eco.toml` names it. The project's
  equivalence check proves it equal to the patched RTL
  ([tools/](tools/README.rst)), and proves the closed synthesis different.
  The command's `equiv` then proves the final ECO netlist against it, 7,609
  of 7,609 registers (7,606 against the patched copy's own synthesis in
  every run before), so the `tool:` row has left `signoff/pending`
  ([runs/lane_quad_eco_1.rst](runs/lane_quad_eco_1.rst), section 6).
- The bench asserts the outcome of interface section 8.1 (a read offered
  beside a write held behind an unaccepted response returns the old
  value), and every place where two requests can meet on one address or
  resource is listed with the check that asserts it (verification notes,
  section 3.4). The interface now states the outcome at the places where
  it stated none, as the design behaves.
- `test=resets` follows the model through every release of the core
  reset, the AXI4-Lite reset and both, each in mid-traffic with an access
  in the first cycle after it, and compares every lane and the registers
  read back with the model. Two fault entries were added
  (`held_write_first`, `quad_reset_late`), and both are caught.
- Crosstalk is stated for the integrator (integration notes, section 8):
  the router's noise cures are off at both levels, they were 2,020 cells at
  the top in layout t24 and none in the partition (run q17), and the strip
  buses run side by side for up to 76.5 um.
- Erratum E1 of the interface: the transmitter reads `SKP_BLOCKS` and
  `SKP_LEN` in every block, where the interface had them taken at the
  start. Taking them at the start was built and laid out, and broke the
  power and clock insertion targets
  ([runs/skp_settings_at_start.rst](runs/skp_settings_at_start.rst)), so
  release 1.2 keeps release 1.1's transmitter, the interface says that
  `SKP_CTRL` must be written only while transmit is idle, and the check
  stays as a listed miss (`make bench-erratum-e1`).

The targets of release 1.1, against release 1.0 (release run r3,
recounted at its layouts), release 1.1 (release run r5) and release 1.2
(release run r7):

| Figure | Release 1.0 (r3) | Release 1.1 (r5) | Release 1.2 (r7) | Target |
|---|---|---|---|---|
| Placed cells, both levels (fillers and taps aside) | 159,307 | 145,016 | 145,016 | at most 150,000 |
| Top placed cells | 37,651 | 25,672 | 25,672 | at most 30,000 |
| Partition placed cells | 30,414 | 29,836 | 29,836 | at most 30,000 |
| Top hold cells | 5,538 | 1,301 | 1,301 | at most 2,500 |
| `clk` insertion at SS, latest register of the top's timing view | 465.0 ps | 392.4 ps | 392.4 ps | at most 400 ps |
| Power at TT, workload run | 200.2 mW | 199.8 mW | 199.8 mW | not above 200.2 mW |
| Setup, partition / top / flat (worst of both modes) | +42.2 / +20.4 / +26.5 ps | +37.8 / +91.2 / +37.8 ps | +37.8 / +91.2 / +37.8 ps | met |
| Hold, partition / top / flat (worst of both modes) | +8.3 / +10.3 / +10.0 ps | +4.9 / +10.9 / +8.8 ps | +4.9 / +10.9 / +8.8 ps | met |

The placed-cell and power targets stand as goals in the closed
configurations. How the flow of release 1.1 reached them, run by run, is
in [runs/cell_recovery.rst](runs/cell_recovery.rst): no placement buffers
kept in the partition and only the late pass's at the top, the router's
noise cures left out, scan enable trees filled to 24 loads a leaf, chains
stitched again by clock leaf after the tree, hold repaired on the global
routes only where it misses, SLVT clock buffers and leaves of up to 48
registers at the top. The partition's hold margin is smaller than release
1.0's (+4.9 ps at sign-off against +8.3 ps).

The late change goes into the closed partition as a scripted ECO
(`make eco`): 99.99% of 31,849 cells keep their places, 492 cells are
added, 4 removed and 12 resized, and the abstract and pins are unchanged
([runs/lane_quad_eco_2.rst](runs/lane_quad_eco_2.rst)).

![ECO partition: kept, resized and added cells against the closed layout](doc/images/lane_quad_eco.png)

The RTL of the closed design is frozen at commit `4d6204b`, with one change
since, for finding R1 of the review of release r1 (section 12 of the plan):
the receive enables pass a relay stage on their way to the alignment
search ([runs/treehopper_enable_relay.rst](runs/treehopper_enable_relay.rst)).
The late change is held as patches in [eco/](eco/README.rst) that apply to
a copy. The outline that the 54% starting utilization gives, 154.224 x
75.06 um (11,576 um2) for the partition and 793.584 x 114.75 um
(91,064 um2) for the top, stands in the locked limits as a goal, which
both levels meet. Releases 1.0 (commit `c76532a`, release run r3) and 1.1
(commit `c91578e`, release run r5) stay buildable and named.

| Work | State |
|---|---|
| Specification, interface, review findings and their tests | done; requests that meet listed with their checks, erratum E1 open |
| Full pass of both levels, the project's own checks, `make signoff` | done: release runs r3 (1.0), r5 (1.1) and r7 (1.2), record runs r4 and r6; every step passed in r7 |
| RTL freeze | declared at `4d6204b`; one change since, for finding R1 |
| Late change as an ECO on the routed partition, all four instances | done, signed off against its reference netlist in record run r6 and with the release bars in release run r7 |
| Hand-off views (`make handoff`) of the closed and the ECO design | done on release run r7's products, every check passed, `MANIFEST` checked afterwards |
| Release 1.0 (`signoff run --release` on every configuration) | run at `c76532a`: closed design PASS at both levels, ECO design FAIL on the `tool:` row alone |
| Release 1.1 (`signoff run --release` on every configuration) | run at `c91578e`: closed design PASS at both levels, every target of release 1.1 met, ECO design FAIL on the `tool:` row alone |
| Release 1.2 (`signoff run --release` on every configuration) | run at `8235e2c` (release run r7): SIGNOFF PASS on all four configurations, the closed and the ECO design at both levels |

### Open

The misses stand in `signoff/pending` with their figures, as rows of the
project's own (keys `project:...`, which name no sign-off check).

- Erratum E1: the transmitter reads `SKP_BLOCKS` and `SKP_LEN` in every
  block rather than at the start (interface section 4.1). Its check is a
  listed miss, and taking the settings at the start needs the power and
  clock insertion of the top recovered again (record
  [runs/skp_settings_at_start.rst](runs/skp_settings_at_start.rst)).
- The placed design is 41% over the specification's estimate of 103,000
  cells (145,016 closed, 146,968 after the ECO, release run r7): synthesis alone is 20%
  over it, because of the deskew buffers' sync and start flops and
  overflow queues, and layout adds repeaters on the strip-long buses, port
  buffers and hold cells (section 11 of the plan).
- The kit's SRAMs have typical timing views and estimated power alone, so
  paths through them are judged with a 10% derate, and power and IR drop
  are estimates: the SRAMs are 166.2 of the 199.8 mW, 51 mW of it the
  specification's estimate (integration notes, section 6).
- The top's clock latency moves by up to 47 ps from one placement to
  another of the same scripts; the layout of releases 1.1 and 1.2 is 7.6
  ps inside the 400 ps target, and the layout of the erratum's fix (t31)
  came out 24.6 ps over it.
- Crosstalk is not analysed: the router's noise cures are off at both
  levels and the sign-off timing has no crosstalk term. The strip buses
  run up to 76.5 um beside each other on adjacent tracks (integration
  notes, section 8).
- The request-tag fault of the AXI4-Lite slave is shown only by the
  slave's own bench, not at the block's pins; two mutants of the top's
  draws (22, 99) and three of the partition's (1, 31, 95) survive, with
  their reasons (section 4 of the verification document). Some meetings
  of section 3.4 are asserted away from their cycle, and the release cycle
  of the top's own core-clock units is not checked at the pins
  (verification notes, section 4.2).

### Targets

The table gives each target of the specification against the figures of
release run r7 at `8235e2c` (release 1.2): sign-off runs s13 (partition)
and ts14 (top) for the closed design, es8 and tes10 for the ECO design,
and the project's checks of the same run. Record run r6 and release
1.1's runs r4 and r5 gave the same layouts and figures. Release 1.0's are
in [runs/release_3.rst](runs/release_3.rst).

| Target | Limit | Closed design (r7) | ECO design (r7) |
|---|---|---|---|
| Partition setup at SS, 5% OCV | WNS >= 0 at 0.889 ns | +37.8 ps (s13) | +12.8 ps (es8) |
| Partition hold at SS, TT and FF | WNS >= 0 | +4.9 ps at FF (s13) | +6.4 ps at FF (es8) |
| Top setup at SS, func and shift | WNS >= 0 | +91.2 ps (ts14) | +91.2 ps (tes10) |
| Top hold at SS, TT and FF | WNS >= 0 | +10.9 ps at FF (ts14) | +10.9 ps at FF (tes10) |
| Flat timing across both levels, both modes | WNS >= 0 | setup +37.8 ps, hold +8.8 ps | setup +12.8 ps, hold +10.9 ps |
| Transmit and receive throughput | >= 576 Gb/s | 576 Gb/s each (bench `test=workload`) | 576 Gb/s each |
| Receive latency, latest lane | <= 10 cycles | 8 cycles | 8 cycles |
| Read pointers loaded after last marker | <= 7 cycles | 3 cycles | 3 cycles |
| Line and branch coverage | >= 90% | 99.4% and 98.6% (top), 99.3% and 97.5% (partition) | 99.4% and 98.6% (top), 99.3% and 97.6% (partition) |
| Mutants caught | >= 85% | 29 of 30 (top), 28 of 30 (partition); control 19 of 20 at each level | 29 of 30 at each level; control 19 of 20 |
| Fault entries caught | all | 15 of 15 (top), 7 of 7 (partition) | none listed for the ECO |
| Scan shift through every chain | no bit wrong | 0 of 7,671 bits a partition, 0 of 44,499 at the top | 0 of 7,679 a partition, 0 of 44,551 at the top |
| Control outputs after reset, four-state | none unknown | 0 of 13, RTL and netlists | 0 of 13, patched RTL and netlists |
| Partition starting utilization | 54% | 54.0% | unchanged |
| Channels between partitions | <= 12 um | 10.368 um | unchanged |
| SLVT share | <= 35% of cells | 4.3% partition, 4.4% both levels | 4.2% partition, 4.3% both levels |
| Static IR drop, partition share | <= 1% | 0.32% VDD, 0.36% VSS (s13) | 0.32% VDD, 0.36% VSS (es8) |
| Static IR drop, top share and sum | <= 2%, <= 3% | 1.39% VDD, 1.61% VSS (ts14); 1.97% summed | 1.39% VDD, 1.61% VSS (tes10); 1.97% summed |
| Power at TT, workload run | estimate | 199.8 mW | 200.0 mW |
| DRC and LVS | clean | clean at both levels | clean at both levels |
| Partition cells kept in place by the ECO | >= 95% | -- | 99.99% of 31,849 (492 added, 4 removed, 12 resized, none moved) |
| Partition cells at synthesis | nearest 22,000 (3 to 8 counters) | 27,016 at 3 counters | 27,112 resynthesized; the reference netlist of the ECO 28,071 |
| Placed cells, both levels | about 103,000 | 145,016 (4 x 29,836 + 25,672), over the estimate | 146,968 (4 x 30,324 + 25,672) |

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
the sign-off command `signoff` (version 1.6d in release runs r3 to r7), which
judges every level and is the only source of a sign-off verdict.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, coverage and (top) mutant checks, the AXI4-Lite slave's own bench, synthesis and placement of the partition with its floorplan, rail and scan targets and the rail check's bad-input case, equivalence of the placed netlist, early sign-off of both levels |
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
2 h 13 min in record run r6 and 2 h 12 min in release run r7.

Build products go to `build/`, which may be a link to a cache folder.
