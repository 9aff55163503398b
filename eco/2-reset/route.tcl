set flow_dir $::env(FLOW_DIR)
set build $::env(ECO_BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $build/eco_1_insert.odb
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
set file [open $build/eco_changed_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  lappend changed $net
}
close $file

# NETS OVER THE NEW CELLS
# A held wire on M1 or M2 over a new cell can shut one of its pins off from
# the router (no access point). The nets with such wire are found for each
# new cell here, and routed again only where the router finds a pin shut in.
set covering [covering_nets $changed]
puts "eco route: [dict size $covering] new cells have held wire on M1 or M2 over them"

# GLOBAL ROUTE
route_again $changed

# DETAILED ROUTE OF THE CHANGED NETS
# Every other net is held as a special net, which the router leaves as it
# is, and the trunks get keep-outs on the tracks beside their M6 and M7
# wire as in the detailed-route stage.
set trunks [trunk_nets $block]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $changed} {
    continue
  }
  $net setSpecial
  lappend held $net
}
set keepouts [trunk_keepouts $block $trunks {M6 M7}]
puts "eco route: [llength $changed] nets routed while [llength $held] are held, [llength $keepouts] keep-outs beside the trunks"

# A violation between a new wire and a held one is one that the router
# cannot mend, so it stops after max_seconds and the held nets in
# violations are routed again below.
set max_seconds 120

# A pin that the held wire shuts in stops the router. The nets over that
# cell are then released and routed again, for at most max_tries cells.
set max_tries 40
for {set try 1} {$try <= $max_tries} {incr try} {
  utl::teeStringBegin
  set failed [catch {layout_route_bounded $build/eco_2_route_drc.rpt M2 M7 $max_seconds} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set cells [regexp -all -inline {No access point for ([^/ ]+)/} $output]
  set cell [lindex $cells end]
  if {$cell eq "" || ![dict exists $covering $cell]} {
    error "eco route: $message (cell \"$cell\")"
  }
  set nets [lsort -unique [lmap net [dict get $covering $cell] {expr {$net in $held ? $net : [continue]}}]]
  if {![llength $nets]} {
    error "eco route: no held wire left over $cell: $message"
  }
  puts "eco route: try $try: $cell has a pin shut in, [llength $nets] nets over it routed again: [join [lmap net $nets {$net getName}] { }]"
  release_nets $nets
}
if {$try > $max_tries} {
  error "eco route: pins still shut in after $max_tries tries"
}

mend_held_violations $build/eco_2_round_check.rpt $build/eco_2_route_drc.rpt "eco route" 3 $max_seconds
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
}

# TRUNK CHECK
# As in the trunk repair stage, a trunk with wire below M6 away from its
# pins would be routed again alone. The ECO holds every trunk, so none is
# expected.
set access_um 2.0
set margin [expr {round($access_um * [$block getDbUnitsPerMicron])}]
set jogged [jogged_trunks $block $margin]
puts "eco route: [llength $jogged] trunk nets with jogs below M6: [join [lmap net $jogged {$net getName}] { }]"
if {[llength $jogged]} {
  error "eco route: the ECO route moved [llength $jogged] trunk nets below M6"
}

# CHECKS
layout_route_check $build/eco_2_route_check.rpt M2 M7
set faults [layout_wiring_faults]
if {$faults > 0} {
  error "eco route: $faults faults in the wiring"
}

# TIMING
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_pins {handshake_sampled_rst_n*/QN eco2_*/Y}] -format full_clock_expanded
report_checks -path_delay min -to [get_pins {handshake_sampled_rst_n*/D}] -format full_clock_expanded

set file [open $build/eco_rerouted_nets.txt w]
puts $file [join [lsort [lmap net $changed {$net getName}]] "\n"]
close $file
puts "eco route: [llength $changed] nets routed in all"

write_db $build/eco_2_route.odb
