set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
source $flow_dir/libraries.tcl
read_verilog $build/1_synth.v
link_design grazer
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA FROM SYNTHESIS
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 20} {
  error "floorplan: expected 20 SRAM macros, found [llength $macros]"
}

# OUTLINE
# Frozen at RTL freeze (doc/plan.rst, Outline): 58% starting utilization of
# the freeze synthesis over the L. Later netlists keep it, and the floorplan
# check reports their starting utilization against it.
set die_width 313.632
set die_height 250.560
set notch_x 188.190
set notch_y 137.700
set row_height 0.27
set site_width 0.054
set height_step 2.16
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, notch from (%.3f, %.3f)" \
  $cell_area $macro_area $die_width $die_height $notch_x $notch_y]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# NOTCH
# The crypto engine takes the north-east corner, so it gets no rows and is
# blocked for placement and on every metal and cut layer.
proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set notch_box [list [microns $notch_x] [microns $notch_y] [microns $die_width] [microns $die_height]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $notch_box 1] || [$box xMax] <= [lindex $notch_box 0]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([lindex $notch_box 0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block {*}$notch_box

# The metal keep-out starts half a row above the notch's south edge, so that
# the rail shared with the last row below stays whole.
set metal_box [lreplace $notch_box 1 1 [microns [expr {$notch_y + $row_height / 2}]]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$metal_box
  }
}

# MACROS BY ROLE
proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_at {name x y orient} {
  set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  return $x
}

# A pair is a mirrored macro, a 10 um channel for the controller and its
# registers, and an upright macro, both facing their pins into the channel.
# Each returns the x at which its east edge ends.
set macro_width 16.72
set macro_height 84.0
set pointer_width 8.36
set channel 10.0
# Neighbouring macros keep a gap of four sites, because their obstructions
# at a few nm apart break the metal spacing rules.
set macro_gap 0.216
proc place_pair {low high x y} {
  set x [place_at $low $x $y MY]
  set x [place_at $high [expr {$x + $::macro_width + $::channel}] $y R0]
  return [expr {$x + $::macro_width + $::macro_gap}]
}

# SOUTH ROW
# West to east: parking payloads, parking pointers, then context banks 0 to 4,
# flush with the south edge. The pointer column faces its own 8 um channel.
set pointer_channel 8.0
set x [place_pair [macro_named {u_park\.u_payload_0\.u_macro$}] [macro_named {u_park\.u_payload_1\.u_macro$}] 0.0 0.0]
set x [place_at [macro_named {u_park\.u_next_0\.u_macro$}] [expr {$x + $pointer_channel}] 0.0 R0]
# The upper pointer macro stands 2.16 um clear of the lower one, for the same
# spacing reason as the gaps between pairs, which keeps its pins on the M4
# tracks.
place_at [macro_named {u_park\.u_next_1\.u_macro$}] $x [expr {$macro_height / 2 + $height_step}] R0
set x [expr {$x + $pointer_width + $macro_gap}]
for {set bank 0} {$bank < 5} {incr bank} {
  set low [macro_named "g_bank\\\[$bank\\\]\\.u_bank\\.u_sram_low\\.u_macro\$"]
  set high [macro_named "g_bank\\\[$bank\\\]\\.u_bank\\.u_sram_high\\.u_macro\$"]
  set bank_x($bank) $x
  set x [place_pair $low $high $x 0.0]
}
set south_spare [expr {$die_width - $x}]
puts [format "floorplan: south row ends at %.3f um, %.3f um spare" $x $south_spare]
if {$south_spare < 15.0} {
  error [format "floorplan: the south row leaves %.3f um, under 15 um" $south_spare]
}

# NORTH ROW
# Banks 5 to 7 sit flush with the north edge of the west leg, east of the
# 40 um that the register port and scan pins take.
set pin_reach 40.0
set north_y [expr {$die_height - $macro_height}]
set x $pin_reach
for {set bank 5} {$bank < 8} {incr bank} {
  set low [macro_named "g_bank\\\[$bank\\\]\\.u_bank\\.u_sram_low\\.u_macro\$"]
  set high [macro_named "g_bank\\\[$bank\\\]\\.u_bank\\.u_sram_high\\.u_macro\$"]
  set x [place_pair $low $high $x $north_y]
}
set north_spare [expr {$notch_x - $x}]
puts [format "floorplan: north row ends at %.3f um, %.3f um before the notch" $x $north_spare]
if {$north_spare < 5.0} {
  error [format "floorplan: the north row reaches within %.3f um of the notch" $north_spare]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# TAPS
# Rows are cut 1.08 um clear of the macros, and tapcell drops row pieces too
# short for a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# PINS
proc pin_list {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc place_row {names edge start step layers} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [expr {$start + $index * $step}]
    switch $edge {
      west  { set location [list 0 $offset] }
      south { set location [list $offset 0] }
      north { set location [list $offset $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# West edge, above the parking payloads: the event port with the clocks and
# resets in its middle, so that the clock roots sit at mid-height of the L.
set events [pin_list {ev_data[*]}]
set half [expr {[llength $events] / 2}]
set west_pins [concat [lrange $events 0 [expr {$half - 1}]] {ev_valid ev_ready core_rst_n core_clk reg_clk reg_rst_n} \
  [lrange $events $half end]]
set west_step 1.08
set west_low [expr {$macro_height + 4.0}]
set west_start [expr {max($west_low, ($macro_height + $die_height - [llength $west_pins] * $west_step) / 2)}]
place_row $west_pins west $west_start $west_step {M4 M6}

# South edge, over context banks 2 and 3, which leave M5 and above free.
set south_pins [concat {res_valid res_ready} [pin_list {res_data[*]}]]
set south_span [expr {$bank_x(4) - $bank_x(2)}]
set south_step [expr {$south_span / [llength $south_pins]}]
place_row $south_pins south [expr {$bank_x(2) + $south_step / 2}] $south_step {M5 M7}

# North edge of the west leg, west of bank 5.
set north_pins [concat {rp_req rp_we rp_ack} [pin_list {rp_addr[*] rp_wdata[*] rp_rdata[*]}] \
  {scan_en test_mode} [pin_list {scan_in[*] scan_out[*]}]]
set north_step [expr {($pin_reach - 4.0) / [llength $north_pins]}]
place_row $north_pins north 2.0 $north_step {M5 M7}

# UTILIZATION OVER THE L
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set start_utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]
puts [format "floorplan: L %.0f um2, taps %.0f um2, starting utilization %.2f%%" $l_area $tap_area $start_utilization]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
