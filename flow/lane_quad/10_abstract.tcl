# ===========================================================================
# 10_abstract.tcl : lane quad abstract for the top
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage final
file mkdir $run_dir/views

# The top routes only M7 over the partition, so every layer that the
# partition uses is closed but for its pins.
write_abstract_lef -bloat_occupied_layers $run_dir/views/lane_quad.lef
