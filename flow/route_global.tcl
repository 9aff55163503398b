set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/6_3_cts.odb
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl

# LAYERS
# Signals use M2 to M7 with M1 for pin access only, and M8 and M9 carry the
# grid alone. Clock nets keep the layer ranges that the tree stage gave them.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# TEST MODE NETS
# The flow holds test_mode at 0, so repairs see its nets as constant and
# leave their slew alone, which sign-off still judges. They are repaired
# once with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# GLOBAL ROUTE
global_route -congestion_report_file $build/7_1_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# No hold repair here: estimated wires read hold pessimistically, and on
# layout 8 this repair added 2,364 buffers to mend one endpoint at -0.69 ps,
# whose paths then kept a median 37 ps at sign-off. The repair on extracted
# wires after detailed routing mends hold.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_1_groute.odb
