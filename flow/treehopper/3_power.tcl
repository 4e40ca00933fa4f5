# ===========================================================================
# 3_power.tcl : top taps and power grid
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
# The top's own rows get the partition's rails and M5 and M6 stripes. M7
# stripes run over the whole strip and land on the partitions' M6 pins;
# the M8 and M9 mesh above them carries the current from the bumps, and
# its M9 stripes are the supply pins.
#
# The widths are set from the workload's power (200 mW, 2.2 W/mm2) and
# the kit's sheet resistance of 0.4 ohm a square from M7 up. Each rail's
# bumps are 50 um apart, and under each 16 um pad the rail has three M9
# straps of 2 um, the widest M8 and M9 allow, 3 um apart; the grid
# generator left out straps of one rail that stood 2 um apart or less. M8
# straps of 2 um alternate every 3 um, and M7
# straps of the widest 0.544 um every 2.7 um, so that a partition's M6 pin
# reaches M7 within 1.35 um. With single 1.6 um M8 and M9 straps every 25
# and 50 um and M7 every 10.8 um, the drop read 8.3% on VDD.
#
# M6's first pair lies whole within the strip of port buffers under the
# partitions, below their halo, so that both rails cross it. At an offset
# of 0.513 um VDD's stripe there was cut to 32 nm, the strip was fed from
# the channels alone, and its east end dropped 35 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
foreach offset {7.0 12.0 17.0} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
}

# The kit's default via arrays break its spacing rules above M6: the cut
# pitch is widened between M6 and M7 (V6 spacing) and between M8 and M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions and SRAMs
# ---------------------------------------------------------------------------
# A partition's supply pins are its M6 stripes, which the top's M7 stripes
# cross. The SRAMs' supply pins are M4 rails that the M5 stripes cross.
define_pdn_grid -name partition -macro -cells lane_quad -voltage_domains CORE \
  -halo [list $row_halo_x $row_halo_y $row_halo_x $row_halo_y]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo [list $row_halo_x $row_halo_y $row_halo_x $row_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
connect_supplies

save_stage 3_power
