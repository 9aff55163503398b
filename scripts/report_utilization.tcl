# The notch of the requirements' Floorplan section, as shares of the outline.
set notch_width_share 0.40
set notch_height_share 0.45

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# AREAS AND THRESHOLD FLAVOURS
set area {cells 0.0 taps 0.0 macros 0.0}
set count {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } elseif {[string match CORE* [$master getType]] && ![string match *SPACER* [$master getType]]} {
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
      dict incr count $flavour
    }
  }
}

set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set l_area [expr {$width * $height * (1.0 - $notch_width_share * $notch_height_share)}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set cells [tcl::mathop::+ {*}[dict values $count]]

puts [format "design %s" $::env(DEF)]
puts [format "outline %.3f x %.3f um, L %.0f um2" $width $height $l_area]
puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2" [dict get $area cells] [dict get $area taps] [dict get $area macros]]
puts [format "utilization over the L %.2f%%" [expr {100.0 * $used / $l_area}]]
puts [format "cells %d: LVT %d, SLVT %d (%.2f%%), RVT %d" $cells [dict get $count L] [dict get $count SL] \
  [expr {100.0 * [dict get $count SL] / $cells}] [dict get $count R]]
