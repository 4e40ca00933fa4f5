# ===========================================================================
# treehopper.toml : sign-off configuration of the top level
# ===========================================================================
# The second file holds the IR feed points under the bump pads (make pnr-bumps).
include = ["signoff/treehopper.limits.toml", "signoff/treehopper_bumps.toml"]
design  = "designs/treehopper.json"

# aclk is clk divided by two with coinciding rising edges
related_clocks = [["clk", "aclk"]]

[vars]
layout    = "build/pnr/treehopper"
lane_quad = "build/pnr/lane_quad"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
[files]
synth = "build/synth/treehopper/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/treehopper_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/treehopper_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Shift mode keeps the functional budgets. Scan ports take the west edge's
# budget against the clock of their chain.
[[timing.port]]
name      = "phy_*"
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "trc_*"
modes     = ["shift"]
output_ns = [0.0, 0.4]
load_ff   = 4

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.9]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.9]
load_ff   = 4

[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "aclk"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "aresetn"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "test_mode"
driver    = "BUFx4_ASAP7_75t_R"

# ---------------------------------------------------------------------------
# Macros and the hardened partition
# ---------------------------------------------------------------------------
# The kit's fakeram models OR a write into the old word, and its model of
# the deskew SRAM has the wrong ports, so the project's models stand in.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/lib/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/lib/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/lib/models/fakeregfile_128x64.sv"]

# The partition's views come from its own layout run.
[[macro]]
name = "lane_quad"
lef  = "$lane_quad/views/lane_quad.lef"
gds  = "$lane_quad/final.gds"
lib  = { slow = "$lane_quad/views/lane_quad_slow.lib", typical = "$lane_quad/views/lane_quad_typical.lib", fast = "$lane_quad/views/lane_quad_fast.lib" }

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins; each reaches only reset synchronizers, one in its own domain and one in the other, and the other domain reads that copy only after one more register on its clock, so it asserts and releases at that clock's edges"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every reset from the pins"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_quad*.scan_in"]
modes  = ["func"]
reason = "scan_in[15:0] reach only the SI pins of the partitions' first scan flops, which take them only while scan_en is high; scan_en is held at 0 in this mode, so they change no state"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "layout swaps the flops for scan flops and stitches the chains; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# Each patch undoes one fix of the design review in the top's RTL, and the
# bench run named must fail on it.

# Finding 1, one top register on aln_go and aln_read
[[fault]]
name    = "read_second_register"
patch   = "tests/faults/read_second_register.patch"
fails   = "bench:run/test=workload"
release = true

# Finding 3, quiet window before the arm
[[fault]]
name    = "arm_without_quiet"
patch   = "tests/faults/arm_without_quiet.patch"
fails   = "bench:run/test=arm"
release = true

# Finding 3, SKP interval error
[[fault]]
name    = "interval_unchecked"
patch   = "tests/faults/interval_unchecked.patch"
fails   = "bench:run/test=limit"
release = true

# Case S3, arm cancelled by a SKP in the port round trip
[[fault]]
name    = "arm_not_cancelled"
patch   = "tests/faults/arm_not_cancelled.patch"
fails   = "bench:run/test=arm"
release = true

# Case S2, ALT_SEED from the mirror lane
[[fault]]
name    = "alt_seed_not_mirrored"
patch   = "tests/faults/alt_seed_not_mirrored.patch"
fails   = "bench:run/test=reversal"
release = true

# Finding 7, ready outputs low during a core reset
[[fault]]
name    = "ready_in_core_reset"
patch   = "tests/faults/ready_in_core_reset.patch"
fails   = "bench:run/test=resets"
release = true

# Finding 7, SLVERR for a transfer caught by a core reset
[[fault]]
name    = "core_reset_no_slverr"
patch   = "tests/faults/core_reset_no_slverr.patch"
fails   = "bench:run/test=resets"
release = true

# Finding 7, response dropped after an AXI4-Lite reset
[[fault]]
name    = "stale_response_kept"
patch   = "tests/faults/stale_response_kept.patch"
fails   = "bench:run/test=resets"
release = true

# Read ahead of a write held back by an unaccepted write response
[[fault]]
name    = "held_write_first"
patch   = "tests/faults/held_write_first.patch"
fails   = "bench:run/test=host"
release = true

# Finding 7, request tag. At the pins the core never leaves a response of
# the wrong tag (verification section 4.3), so the slave's own bench, which
# plays the core, names it.
[[fault]]
name    = "response_tag_ignored"
patch   = "tests/faults/response_tag_ignored.patch"
command = "make check-axi-slave"
says    = "FAIL axi slave tags"
release = true

# Finding 7, each reset synchronized
[[fault]]
name    = "reset_sync_bypassed"
patch   = "tests/faults/reset_sync_bypassed.patch"
fails   = "bench:run/test=resets"
release = true

# Seeds kept over a reset of one domain
[[fault]]
name    = "seeds_reset_by_core"
patch   = "tests/faults/seeds_reset_by_core.patch"
fails   = "bench:run/test=resets"
release = true

# Equal stage counts to every partition
[[fault]]
name    = "payload_stage_skipped"
patch   = "tests/faults/payload_stage_skipped.patch"
fails   = "bench:run/test=workload"
release = true

[[fault]]
name    = "reset_stage_skipped"
patch   = "tests/faults/reset_stage_skipped.patch"
fails   = "bench:run/test=resets"
release = true

# Every partition one cycle late out of reset, the same cycle for all four
[[fault]]
name    = "quad_reset_late"
patch   = "tests/faults/quad_reset_late.patch"
fails   = "bench:run/test=resets"
release = true

# ---------------------------------------------------------------------------
# Release 1.1 targets
# ---------------------------------------------------------------------------
# Placed cells of the top, taps, fillers, partitions and SRAMs aside
# (release 1.0: 37,651 in release run r3), and power at TT in the workload
# run, no higher than release 1.0's 200.2 mW.
[[goal]]
figure = "placed_cells"
max    = 30000

[[goal]]
figure = "power_mw"
max    = 200.2
