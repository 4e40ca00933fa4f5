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

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it. Figures that rest on the kit's
typical-only SRAM views are estimates. Run names refer to
[runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup at SS, 5% OCV, 27 ps | WNS >= 0 at 0.889 ns | +23.4 ps | sign-off s3 (three counters), `3cf5a09` |
| Partition hold at SS and FF, 8 ps | WNS >= 0 | +6.9 ps | sign-off s3, `3cf5a09` |
| Top setup and hold at SS and FF, both modes | WNS >= 0 | +57.5 ps setup, +9.0 ps hold | top sign-off ts3 (28 of 29 checks pass, `levels` open), `5add992` |
| Flat timing across both levels | WNS >= 0 | not yet run on a routed top | |
| Transmit throughput | >= 576 Gb/s | 576.000 Gb/s | bench `test=workload` in s2 |
| Receive throughput | >= 576 Gb/s | 576.000 Gb/s | bench `test=workload` in s2 |
| Receive latency, latest lane | <= 10 cycles | 8 cycles | bench `test=workload` in s2 |
| Read pointers loaded after last marker | <= 7 cycles | 3 cycles | bench `test=workload` in s2 |
| Partition starting utilization | 54% | 54.0% | floorplan after the scan swap, `74db616` |
| Channels between partitions | <= 12 um | 10.4 um | placed top, `d9f111b` |
| SLVT share | <= 35% of cells | 4.2% partition, 5.0% top flat | `make slvt`, `d9f111b` |
| Static IR drop, partition share | <= 1% | 1.004% (miss) | sign-off s3, `3cf5a09` |
| Static IR drop, top share and sum | <= 2%, <= 3% | 1.39% VDD, 1.61% VSS; 2.61% summed | top sign-off ts3, `5add992` |
| Partition DRC and LVS | clean | clean | sign-off s2 `46a16ae`, s3 `3cf5a09` |
| Mutants caught | >= 85% | 27 of 30 (top draw), 26 of 30 (partition draw) | bench runs before the seed fix, `a7394fa` |
| Partition cells at synthesis | nearest 22,000 (3 to 8 counters) | 27,020 at 3 counters | synthesis trial, section 11 of the plan |


## Status

Nothing is signed off yet. The partition has reached GDS and a whole
sign-off run, in which every layout, timing and deck check passed; the
misses of each level stand in [signoff/pending](signoff/pending) with their
figures and causes. The top level has been placed, routed and streamed to
GDS with the partitions merged, with no router violation or overflow, by
the same scripted flow (commit `8537f09`); its first whole sign-off run is
the next work. The late change is prepared as RTL and testbench patches in
[eco/](eco/README.rst) and tested in simulation; its layout ECO is not done.

The partition's latest whole sign-off run (s3, three counters, 154.2 um
outline) missed only its IR share (1.004% of 1%), the figures record, and
the reset run, whose seed fault was mended afterwards in the top's RTL, so
both levels must be run again on the current commit.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the review findings and the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), and
integration notes in [doc/integration.rst](doc/integration.rst).


## Building and testing

The flow needs the machine's installed tools: the team tools of
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout and
the sign-off command `signoff`, which judges every level and is the only
source of a sign-off verdict.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench, synthesis and placement of the partition, equivalence, early sign-off of both levels, floorplan and scan targets |
| `make synth` | synthesis of both levels |
| `make pnr-lane_quad` | partition layout through placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

Build products go to `build/`, which may be a link to a cache folder.
