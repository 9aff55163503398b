set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/4_scan.odb
source $flow_dir/libraries.tcl
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl

# GLOBAL PLACEMENT
# Cells fill about 30% of the rows outside the macros, so a target density of
# 0.6 keeps each unit compact while leaving the channels room for repair.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_1_global.odb
