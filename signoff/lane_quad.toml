# ===========================================================================
# lane_quad.toml : sign-off configuration of the lane quad partition
# ===========================================================================
include = "signoff/lane_quad.limits.toml"
design  = "designs/lane_quad.json"

[vars]
layout = "build/pnr/lane_quad"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
[files]
synth = "build/synth/lane_quad/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lane_quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_quad_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# One set for all four instances, every port registered at the edge.
[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "phy_*"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "pay_*"
input_ns  = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "reg_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "aln_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "log_*"
output_ns = [0.0, 0.45]
load_ff   = 4

[[timing.port]]
name      = "dsk_*"
output_ns = [0.0, 0.45]
load_ff   = 4

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's model of the deskew SRAM has the wrong ports, and its fakeram
# models OR a write into the old word, so the project's models stand in.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/lib/models/fakeregfile_128x64.sv"]

# The top's SRAMs appear in the testbench, which runs the partition in place.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/lib/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/lib/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "layout swaps the flops for scan flops and stitches the four chains; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest lane register holds 23 bits (a seed), so the register slave keeps only reg_wdata[22:0]; the bus is 32 bits wide for the top's other targets"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# Each patch undoes one fix of the design review in the partition's RTL, and
# the bench run named must fail on it.

# Case S1, first-half copy of the deskew buffer
[[fault]]
name    = "deskew_copy_unused"
patch   = "tests/faults/deskew_copy_unused.patch"
fails   = "bench:run/test=gaps"
release = true

# Finding 6, overflow queue of 10 words
[[fault]]
name    = "overflow_queue_short"
patch   = "tests/faults/overflow_queue_short.patch"
fails   = "bench:run/test=limit"
release = true

# Finding 4, SKP stored as two words
[[fault]]
name    = "skp_stored_whole"
patch   = "tests/faults/skp_stored_whole.patch"
fails   = "bench:run/test=skp"
release = true

# Finding 4, block starts on dsk_start
[[fault]]
name    = "block_start_dropped"
patch   = "tests/faults/block_start_dropped.patch"
fails   = "bench:run/test=skp"
release = true

# Case S2, lane number through ALT_SEED
[[fault]]
name    = "lane_number_main_seed"
patch   = "tests/faults/lane_number_main_seed.patch"
fails   = "bench:run/test=reversal"
release = true

# Finding 5, EDS before every SKP
[[fault]]
name    = "skp_without_eds"
patch   = "tests/faults/skp_without_eds.patch"
fails   = "bench:run/test=workload"
release = true

# Finding 5, event 11 for a missing EDS
[[fault]]
name    = "framing_unchecked"
patch   = "tests/faults/framing_unchecked.patch"
fails   = "bench:run/test=errors"
release = true

# ---------------------------------------------------------------------------
# Release 1.1 targets
# ---------------------------------------------------------------------------
# Placed cells of the partition, taps and fillers aside (release 1.0:
# 30,414 in release run r3).
[[goal]]
figure = "placed_cells"
max    = 30000
