set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/6_2_reorder.odb
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# REPAIR ON THE BUILT TREE
# The SDC is read with the tree built, so port delays follow its mean arrival.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/6_3_cts.odb
