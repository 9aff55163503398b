# SLVT share of the standard cells, from the Grazer-CUE requirements (Targets
# section). Taps, fillers and decaps are left out of both counts. They hold no
# logic and grow with the free area, so counting them would lower the share
# with no change to the logic. Tie cells, clock buffers and clock gates count.
set slvt_limit 25.0

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# COUNT BY THRESHOLD
set count {L 0 SL 0 R 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
  } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr count $flavour
  } else {
    lappend unknown "[$inst getName] ([$master getName], $type)"
  }
}
set cells [tcl::mathop::+ {*}[dict values $count]]

puts "design $::env(DEF)"
puts [format "standard cells %d: LVT %d, SLVT %d, RVT %d" $cells [dict get $count L] [dict get $count SL] [dict get $count R]]
puts "left out: $physical taps, fillers and decaps, $macros macros"
if {[llength $unknown]} {
  puts "FAIL [llength $unknown] instances of no known threshold, such as [lrange $unknown 0 4]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL SLVT share %.2f%% is above %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "pass SLVT share %.2f%%, limit %.0f%%" $share $slvt_limit]
