# ===========================================================================
# 3_power.tcl : lane quad taps and power grid
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 2_pins

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
lassign $macro_row_halo row_halo_x row_halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2 under every row, M5 stripes across the rows and the
# SRAMs, and M6 stripes that are the partition's supply pins. A 5.4 um pitch
# puts at least one VDD and VSS pair of M5 over every 8.36 um SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The deskew SRAMs' supply pins are M4 rails across the macro, 0.768 um
# apart. Each SRAM draws about 12 mA, so the single V4 cut where a rail
# meets an M5 stripe sets most of the drop: with the core's one pair of
# stripes over the 8.36 um macro, the partition's third whole sign-off read
# 7.03 mV (1.004%) at the SRAM of lane 2. A pair every 1.35 um puts six
# cuts on each rail and six M5 paths up to the M6 pins.
# The grid's halo stops half a row short of the rows' halo, so that the
# rails at the edge of the cut rows keep the core's stripes.
set sram_halo_y [expr {$row_halo_y - $row_height}]
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $row_halo_x $sram_halo_y $row_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
connect_supplies

save_stage 3_power
