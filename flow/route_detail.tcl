set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $build/7_1_groute.odb
source $flow_dir/libraries.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

source $flow_dir/clock_wires.tcl

# TRUNKS FIRST
# The clock trunk nets are routed alone first, while every other signal net
# is held as a special net, which the router leaves as it is. Routed together
# with the signals, 25 to 37 trunk nets kept jogs below M6 where another
# trunk or a signal had taken their M6 track (layouts 2 to 6,
# runs/2026-12-23-layout-4.rst). Routed alone on layout 6's global route,
# none did, and none came closer to another wire than the rule's spacing
# (runs/2026-12-24-layout-7.rst).
set trunks [trunk_nets $block]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunks} {
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "route: [llength $trunks] trunk nets routed while [llength $held] signal nets are held"
detailed_route -output_drc $build/7_2_trunks_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
foreach net $held {
  $net clearSpecial
}

# DETAILED ROUTE
# The trunks are now held in turn, with keep-outs on the tracks beside their
# M6 and M7 wire, so that the router can neither move them nor taper their
# rule to make way for signals, as it did on layout 7 at 14 places. The
# keep-outs are taken away after the route; the violations that the router
# reports against them in the meantime are not violations of the layout, and
# the trunk repair stage checks the whole layout again.
# M1 carries no routed wire, only the ways into pins. Routed M1 over a cell
# pin widens the pin beside its V0, which the deck's V0.M1.AUX.3 rule fails
# (signoff drc, runs full-2 and drc3).
foreach net $trunks {
  $net setSpecial
}
set keepouts [trunk_keepouts $block $trunks {M6 M7}]
puts "route: [llength $keepouts] keep-outs beside the trunks"
detailed_route -output_drc $build/7_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# REPAIR ON EXTRACTED WIRES
# The trunks stay held, with their keep-outs, while the repair routes its
# new and moved cells, since its route otherwise tapered three trunks near
# the core's inner corner (trial layout 8 of runs/2026-12-24-layout-7.rst).
# Holding a net as special changes neither its extracted wire nor timing.
# Hold is repaired to 6 ps, which the block keeps for flat timing at the top
# (doc/integration.rst).
set_extraction_rules_file $platform/rcx_patterns.rules
layout_repair_routed 6 $platform/rcx_patterns.rules
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
foreach net $trunks {
  $net clearSpecial
}
layout_route_check $build/7_2_route_check.rpt M2 M7
set faults [layout_wiring_faults]
if {$faults > 0} {
  error "route: $faults faults in the wiring"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_2_route.odb
