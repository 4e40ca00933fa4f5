# ===========================================================================
# lane_quad_eco.toml : sign-off configuration of the lane quad after the ECO
# ===========================================================================
# The tables from Modes on are those of lane_quad.toml and must be kept in
# step with it; the sources are the patched copy that eco/Makefile builds.
include = "signoff/lane_quad.limits.toml"
design  = "build/eco/designs/lane_quad_eco.json"

[vars]
layout = "build/pnr/lane_quad_eco"
closed = "build/pnr/lane_quad"
copy   = "build/eco"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
# synth is the closed synthesis with the cones that the change touches
# taken from the patched copy's synthesis (eco/reference.py). The layout
# keeps the closed netlist's other cones, which the patched copy's own
# synthesis builds otherwise, and the project's equivalence check proves
# this netlist equal to the patched RTL.
[files]
synth = "$copy/reference/lane_quad.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Closed layout
# ---------------------------------------------------------------------------
# The partition keeps its ports, pins, outline, clock tree and every placed
# cell. The change removes the tie cell that held each lane's event 14 low
# and adds two flops a lane on the clock tree.
[frozen]
start  = "$closed/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_lane*.u_rx.events_q*_DFF_P__*", "_47445_", "g_lane*.u_rx.data_parity*", "g_lane*.u_rx.parity_due*"]
reason = "event 14's tie cells give way to its new logic (the closed netlist names lane 3's _47445_, the others after events_q), and the parity registers are new flops on the clock tree"

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------
# At least 95% of the 32,427 cells of the closed layout (fillers aside) keep
# their place, so at most 1,621 move or go. The new logic is about 120 cells
# a lane and repair may add some buffers.
[[goal]]
figure = "cells_disturbed"
value  = "cells_moved + cells_removed"
max    = 1621

[[goal]]
figure = "cells_added"
max    = 600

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
model = ["$copy/src/rtl/lib/models/fakeregfile_128x64.sv"]

# The top's SRAMs appear in the testbench, which runs the partition in place.
[[macro]]
name  = "fakeram_256x128"
model = ["$copy/src/rtl/lib/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["$copy/src/rtl/lib/models/fakeram_256x64.sv"]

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
