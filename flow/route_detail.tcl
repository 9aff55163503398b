set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $build/7_1_groute.odb
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# DETAILED ROUTE
# M1 carries no routed wire, only the ways into pins. Routed M1 over a cell
# pin widens the pin beside its V0, which the deck's V0.M1.AUX.3 rule fails
# (signoff drc, runs full-2 and drc3).
detailed_route -output_drc $build/7_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_wiring

# REPAIR ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -hold_margin 2 -extract_args "-ext_model_file $platform/rcx_patterns.rules"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# RESULT FOR CI
set result [open $build/7_2_route_result.txt w]
puts $result "setup_ps [format %.2f [sta::worst_slack -max]]"
puts $result "hold_ps [format %.2f [sta::worst_slack -min]]"
close $result

write_db $build/7_2_route.odb
