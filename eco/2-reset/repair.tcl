set flow_dir $::env(FLOW_DIR)
set build $::env(ECO_BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $build/eco_2_route.odb
source $flow_dir/libraries.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
source $flow_dir/clock_wires.tcl
source [file dirname [info script]]/held_nets.tcl
set block [ord::get_db_block]

set changed {}
set file [open $build/eco_rerouted_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  lappend changed [$block findNet $name]
}
close $file

# REPAIR ON THE CHANGED NETS ONLY
# Release cells are locked and untouchable, and unchanged nets are
# untouchable and held as special nets with keep-outs beside the trunks, so
# the repair can only size the new cells and buffer the changed nets.
set release_insts {}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[new_cell $name]} {
    continue
  }
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  lappend release_insts $inst
}
set_dont_touch $release_insts
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $changed} {
    continue
  }
  $net setSpecial
  lappend held $net
}
set_dont_touch $held
set trunks [trunk_nets $block]
set keepouts [trunk_keepouts $block $trunks {M6 M7}]
puts "eco repair: [llength $release_insts] release cells locked, [llength $held] nets held"

# Late long nets keep their layers, because moving them routes release nets
# again.
set_extraction_rules_file $platform/rcx_patterns.rules
layout_repair_routed 6 $platform/rcx_patterns.rules 1
unset_dont_touch $held
mend_held_violations $build/eco_3_round_check.rpt $build/eco_3_repair_drc.rpt "eco repair" 3 120

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
}
unset_dont_touch $release_insts
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

# CHECKS
layout_route_check $build/eco_3_repair_check.rpt M2 M7
set faults [layout_wiring_faults]
if {$faults > 0} {
  error "eco repair: $faults faults in the wiring"
}
set access_um 2.0
set jogged [jogged_trunks $block [expr {round($access_um * [$block getDbUnitsPerMicron])}]]
if {[llength $jogged]} {
  error "eco repair: [llength $jogged] trunk nets with jogs below M6: [join [lmap net $jogged {$net getName}] { }]"
}

# RESULT
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_pins {handshake_sampled_rst_n*/QN eco2_*/Y}] -format full_clock_expanded
report_checks -path_delay min -to [get_pins {handshake_sampled_rst_n*/D}] -format full_clock_expanded

set result [open $build/eco_3_repair_result.txt w]
puts $result "setup_ps [format %.2f [sta::worst_slack -max]]"
puts $result "hold_ps [format %.2f [sta::worst_slack -min]]"
close $result

write_db $build/eco_3_repair.odb
