set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/4_scan.odb
source $flow_dir/libraries.tcl
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl

# GLOBAL PLACEMENT
# Cells fill about 30% of the rows outside the macros, so a target density of
# 0.6 keeps each unit compact while leaving the channels room for repair.
# The timing-driven passes keep none of their trial buffers: on layout 8 they
# left 25,072, of which 20,219 sat on paths with 100 ps to spare
# (runs/cell-growth-layout-8.rst), and the later repairs add what is needed.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_1_global.odb
