set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/5_2_stitch.odb
source $flow_dir/libraries.tcl
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Every switching port meets a buffer of its own, so that its load and slew
# do not depend on the logic behind it.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# This also builds the scan_en tree, which reaches every scan flop and clock gate.
estimate_parasitics -placement
repair_design

# SETUP REPAIR ON IDEAL CLOCKS
estimate_parasitics -placement
repair_timing -setup

# THRESHOLD RECOVERY
# Setup repair reaches for SLVT freely, and the share of SLVT cells is capped
# at 25%. Every SLVT cell whose worst pin slack is above 40 ps goes back to
# its LVT twin in one batch, and a second setup repair mends what that broke,
# with SLVT only where a path needs it.
proc slvt_share {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

set db [ord::get_db]
set recovered 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master_name]} {
    continue
  }
  set lvt_master [$db findMaster "[string range $master_name 0 end-2]L"]
  if {$lvt_master eq "NULL"} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack > 40.0} {
    $inst swapMaster $lvt_master
    incr recovered
  }
}
puts [format "place_detail: %d SLVT cells back to LVT, SLVT share %.2f%%" $recovered [slvt_share]]
estimate_parasitics -placement
repair_timing -setup
puts [format "place_detail: SLVT share %.2f%% after the second repair" [slvt_share]]

# LEGALIZATION
detailed_placement

# Legalization moves cells by up to 20 um, which costs a few ps on wide input
# fanouts, so the setup repair is repeated once on the legal placement.
estimate_parasitics -placement
repair_timing -setup

# LATE PORT BUFFERS
# buffer_ports leaves out test_mode, which the flow holds by case analysis,
# and setup repair rebuffered core_rst_n so that the port drove a buffer and
# a flop directly (signoff electrical, run full-2). After the last setup
# repair, every input port that still reaches logic other than one buffer
# gets one. Every read input's port net is then kept from later repair, so
# that no later stage puts logic back on a port; unread inputs stay
# unbuffered.
foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {core_clk reg_clk}} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set buffered [expr {[llength $loads] == 1}]
  if {$buffered} {
    set master [[[lindex $loads 0] getInst] getMaster]
    set buffered [string match BUF* [$master getName]]
  }
  # A bus bit's brackets would sit inside the buffer's name, which the
  # sign-off extraction then fails to match (run t10), so they become '_'.
  if {!$buffered} {
    set base [string map {[ _ ] _} $name]
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name ${base}_port_buf -net_name ${base}_port
    puts "place_detail: port buffer added on $name"
  }
  set_dont_touch [get_nets $name]
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_3_place.odb
write_def $build/5_3_place.def
write_verilog $build/5_3_place.v
