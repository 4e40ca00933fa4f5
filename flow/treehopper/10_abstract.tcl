# ===========================================================================
# 10_abstract.tcl : top abstract for chip integration
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage final
file mkdir $run_dir/views

# The top's grid reaches M9, so the chip routes over none of it. Every
# layer in use is closed but for the pins.
write_abstract_lef -bloat_occupied_layers $run_dir/views/treehopper.lef
