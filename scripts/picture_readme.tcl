set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] .. flow clock_wires.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set width $::env(WIDTH)
set pixels_per_micron [expr {$width / ([lindex $area 2] - [lindex $area 0])}]
set text_size [expr {round($width / 60.0)}]
set line_step [expr {1.5 * $text_size / $pixels_per_micron}]

# VIEW
# Cells, macros and the notch, whose obstruction shows on M9. No signal or
# supply wire is drawn, and clock wire only where it is highlighted below.
gui::set_display_controls Nets/* visible false
gui::set_display_controls Layers/* visible false
foreach layer {M6 M7 M9} {
  gui::set_display_controls Layers/$layer visible true
}
gui::set_display_controls Instances/StdCells/* visible true
gui::set_display_controls Instances/Physical/* visible false
foreach control {Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Blockages/Placement
                 {Misc/Scale bar}} {
  gui::set_display_controls $control visible false
}

# MACROS BY ROLE
# Highlight groups 4, 1, 7, 2 and 3 are red, yellow, blue, cyan and magenta.
# The banks alternate between blue and cyan, because the high macro of one
# bank abuts the low macro of the next.
proc macros_named {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "picture: macro pattern $pattern matches [llength $found] instances, not $count"
  }
  return $found
}

proc label_over {insts text} {
  set boxes [lmap inst $insts {$inst getBBox}]
  set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
                + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
                + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]
  gui::add_label [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $text center white $::text_size
}

set payloads [macros_named {^u_park\.u_payload_[01]\.u_macro$} 2]
set pointers [macros_named {^u_park\.u_next_[01]\.u_macro$} 2]
foreach inst $payloads {
  gui::highlight_inst [$inst getName] 4
}
foreach inst $pointers {
  gui::highlight_inst [$inst getName] 1
}
label_over $payloads payloads
for {set bank 0} {$bank < 8} {incr bank} {
  set pair [macros_named "^g_bank\\\[$bank\\\]\\.u_bank\\.u_sram_(low|high)\\.u_macro\$" 2]
  foreach inst $pair {
    gui::highlight_inst [$inst getName] [expr {$bank % 2 ? 2 : 7}]
  }
  label_over $pair "bank $bank"
}

# CLOCK TRUNKS
set trunks [trunk_nets $block]
if {![llength $trunks]} {
  error "picture: no net has the clock_trunk rule"
}
foreach net $trunks {
  gui::highlight_net [$net getName] 3
}

# LEGEND
# The notch is the largest placement blockage, and the legend stands in it.
set notch {}
set notch_area 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set box_area [expr {double([$box getDX]) * [$box getDY]}]
  if {$box_area > $notch_area} {
    set notch $box
    set notch_area $box_area
  }
}
if {$notch eq ""} {
  error "picture: no placement blockage for the notch"
}
set x [ord::dbu_to_microns [expr {[$notch xMin] + [$notch getDX] / 12}]]
set y [ord::dbu_to_microns [expr {[$notch yMax] - [$notch getDY] / 10}]]
foreach {colors text} {red {parking payloads} yellow {parking pointers} {blue cyan} {context banks 0 to 7}
                       magenta {clock trunks, M6 and M7} gray {placed cells}} {
  set swatch_x $x
  foreach color $colors {
    gui::add_label $swatch_x $y "\u25a0" {top left} $color $text_size
    set swatch_x [expr {$swatch_x + 0.7 * $line_step}]
  }
  gui::add_label [expr {$x + 2.0 * $line_step}] $y $text {top left} white $text_size
  set y [expr {$y - $line_step}]
}
set y [ord::dbu_to_microns [expr {[$notch yMin] + [$notch getDY] / 10}]]
gui::add_label $x $y "notch for the crypto engine" {bottom left} white $text_size

save_image -area $area -width $width $::env(IMAGE)
