# Clock insertion delay, skew and slew at the clock sinks, per clock, at one
# corner, from the Grazer-CUE requirements (clock trees: 60 ps clock slew at
# every corner, skew and insertion delay reported per clock). The layout is
# read from DEF, its wires are extracted with the kit's rules, and the
# constraints of one mode are read with the tree built.
#
# Environment: DEF, SDC, MODE (a mode of the SDC), CORNER (SS, TT or FF), SPEF
# (a file for the extracted wires), CLOCKS (names), SLEW_LIMIT_PS.
# A sink is a register or macro clock pin. The check fails where a clock has
# no sink, where a sink has no arrival, where a sink's net has no extracted
# wire, and where a sink's slew is over the limit.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set slew_limit $::env(SLEW_LIMIT_PS)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

# LIBRARIES OF THE CORNER
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# CONSTRAINTS AND WIRES
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The extraction reaches the timer only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete -force $::env(SPEF)
write_spef $::env(SPEF)
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  fail "the extraction wrote no parasitics"
}

# SINKS
# Register clock pins come from the timer, and the SRAM macros' clock pins
# are those that their Liberty marks as clocks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks [list $pin registers]
}
foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend sinks [list $pin macros]
    }
  }
}

set by_clock {}
set untimed 0
set bare {}
set seen_nets {}
foreach sink $sinks {
  lassign $sink pin kind
  set pin_clocks [get_property $pin clocks]
  if {![llength $pin_clocks]} {
    incr untimed
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max]
  if {$arrival eq "" || $early eq "" || $slew eq ""} {
    incr untimed
    continue
  }
  # Every sink's net must carry extracted wire, or the slews mean nothing.
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $seen_nets $net]} {
    dict set seen_nets $net 1
    sta::redirect_string_begin
    report_net $net
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap] || $wire_cap == 0.0} {
      lappend bare $net
    }
  }
  foreach clock $pin_clocks {
    dict lappend by_clock "[get_name $clock] $kind" [list [get_full_name $pin] $early $arrival $slew]
  }
}

# TABLE
# Insertion is the arrival at the sink from the clock's source edge, in ps:
# least early arrival, mean and largest late arrival. Skew is the largest late
# arrival less the least early one, over the registers of a clock and apart
# over its SRAM macros, whose clocks are tapped early on purpose.
proc report_group {clock kind rows corner slew_limit} {
  set least 1e9
  set most -1e9
  set sum 0.0
  set slew_max -1.0
  set slew_pin ""
  set over 0
  foreach row $rows {
    lassign $row name early late slew
    set least [expr {min($least, $early)}]
    set most [expr {max($most, $late)}]
    set sum [expr {$sum + $late}]
    if {$slew > $slew_max} {
      set slew_max $slew
      set slew_pin $name
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  set count [llength $rows]
  puts [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %8.1f %9.1f %s" $clock $kind $count $least \
    [expr {$sum / $count}] $most [expr {$most - $least}] $slew_max $slew_pin]
  if {$over} {
    fail "$over sinks of $clock have clock slew over $slew_limit ps at $corner,\
      the worst $slew_pin ([format %.1f $slew_max] ps)"
  }
}

puts [format "corner %s, mode %s" $corner $::env(MODE)]
puts [format "%-9s %-9s %6s %9s %9s %9s %8s %9s %s" clock sinks count "ins min" "ins mean" "ins max" \
  skew "slew max" "worst slew pin"]
foreach clock $clocks {
  if {![dict exists $by_clock "$clock registers"]} {
    fail "clock $clock reaches no register"
  }
  foreach kind {registers macros} {
    if {[dict exists $by_clock "$clock $kind"]} {
      report_group $clock $kind [dict get $by_clock "$clock $kind"] $corner $slew_limit
    }
  }
}

# VERDICT
if {[llength $bare]} {
  fail "[llength $bare] clock nets have no extracted wire, such as [lrange $bare 0 2]"
}
if {$untimed} {
  fail "$untimed sinks have no clock or no arrival"
}
if {$failures} {
  puts "CLOCK REPORT FAILED: $failures"
  exit 1
}
puts "CLOCK REPORT PASSED"
