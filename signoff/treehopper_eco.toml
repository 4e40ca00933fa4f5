# ===========================================================================
# treehopper_eco.toml : sign-off configuration of the top after the ECO
# ===========================================================================
# The tables from Modes on are those of treehopper.toml and must be kept in
# step with it. The second file holds the IR feed points under the bump pads.
include = ["signoff/treehopper.limits.toml", "signoff/treehopper_bumps.toml"]
design  = "build/eco/designs/treehopper_eco.json"

# aclk is clk divided by two with coinciding rising edges
related_clocks = [["clk", "aclk"]]

[vars]
layout    = "build/pnr/treehopper_eco"
closed    = "build/pnr/treehopper"
lane_quad = "build/pnr/lane_quad_eco"
copy      = "build/eco"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
# The top's own logic is not changed, so its synthesized netlist is the
# closed design's.
[files]
synth = "build/synth/treehopper/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Closed layout
# ---------------------------------------------------------------------------
# The partition keeps its abstract, so the top keeps its whole layout, of
# which its DEF is a copy. Only the merged partition's GDS and the
# partition's timing views are new. The command compares no layout with
# itself, so the start is the closed layout's netlist, and the check holds
# the top's ports, netlist and clock tree.
[frozen]
start = "$closed/final.v"
keep  = ["ports", "netlist", "clock_tree"]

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
model = ["$copy/src/rtl/lib/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["$copy/src/rtl/lib/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["$copy/src/rtl/lib/models/fakeregfile_128x64.sv"]

# The partition's views come from its ECO layout, and its own whole run is
# that of lane_quad_eco.toml.
[[macro]]
name   = "lane_quad"
lef    = "$lane_quad/views/lane_quad.lef"
gds    = "$lane_quad/final.gds"
lib    = { slow = "$lane_quad/views/lane_quad_slow.lib", typical = "$lane_quad/views/lane_quad_typical.lib", fast = "$lane_quad/views/lane_quad_fast.lib" }
report = "build/signoff/lane_quad_eco/report.json"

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
