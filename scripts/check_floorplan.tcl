# Targets of the Grazer-CUE requirements (Floorplan and Targets sections) and
# of the plan (Floorplan, Clocks, resets and test). They are typed in here and
# not read from the flow's settings, so that the check stands apart from them.
set outline {313.632 250.560}
set notch_corner {188.190 137.700}
set freeze_utilization 58.09
set utilization_ceiling 60.0
set aspect 1.25
set aspect_tolerance 0.01
set notch_width_share 0.40
set notch_height_share 0.45
set notch_tolerance 0.3
set south_spare_least 15.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_layers {west {M4 M6} south {M5 M7} north {M5 M7}}
set chains 16

source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/../flow/clock_wires.tcl
set platform $::env(PLATFORM_DIR)
set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "pass $text"
}

proc load {def} {
  set platform $::env(PLATFORM_DIR)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
               fakeram_256x128 fakeram7_256x32} {
    lappend lefs $platform/lef/$lef.lef
  }
  return [layout_read_def $def $lefs]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc overlap {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# OUTLINE AND NOTCH
set block [load $placed_def]
set die [$block getDieArea]
set width [microns $block [$die dx]]
set height [microns $block [$die dy]]
if {abs($width - [lindex $outline 0]) > 0.001 || abs($height - [lindex $outline 1]) > 0.001} {
  fail [format "outline %.3f x %.3f um, not the frozen %.3f x %.3f um" $width $height {*}$outline]
} elseif {abs($width / $height - $aspect) > $aspect_tolerance} {
  fail [format "outline %.3f x %.3f um is %.3f:1, not %.2f:1" $width $height [expr {$width / $height}] $aspect]
} else {
  pass [format "outline %.3f x %.3f um, %.3f:1" $width $height [expr {$width / $height}]]
}
set notch_x [expr {$width * (1.0 - $notch_width_share)}]
set notch_y [expr {$height * (1.0 - $notch_height_share)}]
set dbu [$block getDbUnitsPerMicron]
set nx0 [expr {round(($notch_x + $notch_tolerance) * $dbu)}]
set ny0 [expr {round(($notch_y + $notch_tolerance) * $dbu)}]
set nx1 [$die xMax]
set ny1 [$die yMax]

# The notch is judged a little inside its edges, by the tolerance, so that the
# rail and row edge shared with its border do not count.
set inside {}
foreach inst [$block getInsts] {
  if {[overlap [$inst getBBox] $nx0 $ny0 $nx1 $ny1]} {
    lappend inside [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlap [$row getBBox] $nx0 $ny0 $nx1 $ny1]} {
    lappend inside "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap $box $nx0 $ny0 $nx1 $ny1]} {
        lappend inside "[$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  # Routed wire is read piece by piece, because the box of a net that runs
  # round the notch overlaps it.
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlap [$wire getBBox] $nx0 $ny0 $nx1 $ny1]} {
    foreach segment [wire_segments $wire] {
      lassign $segment layer x0 y0 x1 y1
      if {max($x0, $x1) > $nx0 && min($x0, $x1) < $nx1 && max($y0, $y1) > $ny0 && min($y0, $y1) < $ny1} {
        lappend inside "[$net getName] wire"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlap $box [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] $nx1 $ny1]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
if {[llength $inside]} {
  fail "[llength $inside] objects in the notch, such as [lrange $inside 0 4]"
} else {
  pass [format "notch from (%.3f, %.3f) um holds no cell, row, pin or wire" $notch_x $notch_y]
}

# PIN SIDES AND LAYERS
# Events and clocks on the west edge, results on the south edge, the register
# port and scan on the north edge of the west leg, none on the east edge.
proc side_of {name} {
  if {[regexp {^(ev_|core_clk|reg_clk|core_rst_n|reg_rst_n)} $name]} { return west }
  if {[regexp {^res_} $name]} { return south }
  if {[regexp {^(rp_|scan_|test_mode)} $name]} { return north }
  return unknown
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of $name]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $bpins {
    foreach box [$pin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        west    { set on_side [expr {[$box xMin] == [$die xMin]}] }
        south   { set on_side [expr {[$box yMin] == [$die yMin]}] }
        north   { set on_side [expr {[$box yMax] == [$die yMax] && [$box xMax] <= round($notch_x * $dbu)}] }
        default { set on_side 0 }
      }
      if {!$on_side || ![dict exists $pin_layers $side] || $layer ni [dict get $pin_layers $side]} {
        lappend misplaced "$name ($side, $layer)"
      }
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their edge or layer, such as [lrange $misplaced 0 4]"
} else {
  pass "$pins pins on their edges and layers"
}

# MACROS
# Every SRAM is upright or mirrored in x, so its west-edge pins face a channel,
# and the south row leaves its spare width.
set wrong {}
set south_end 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend wrong "[$inst getName] $orient"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend wrong "[$inst getName] [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set south_end [expr {max($south_end, [$box xMax])}]
  }
}
set south_spare [expr {$width - [microns $block $south_end]}]
if {$macros != 20 || [llength $wrong]} {
  fail "$macros macros, of which [llength $wrong] badly placed: [lrange $wrong 0 4]"
} else {
  pass "20 macros placed R0 or MY"
}
if {$south_spare < $south_spare_least} {
  fail [format "the south row leaves %.3f um, under %.1f um" $south_spare $south_spare_least]
} else {
  pass [format "the south row leaves %.3f um" $south_spare]
}

# ROUTING LAYERS
# Signals keep to M1 to M7, and only the supplies may use M8 and M9.
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      if {[lindex $segment 0] ni $signal_layers} {
        lappend high [$net getName]
        break
      }
    }
  }
}
if {[llength $high]} {
  fail "[llength $high] signal nets above M7, such as [lrange $high 0 4]"
} else {
  pass "no signal wire above M7"
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN to scan_out[k], through
# buffers and inverters only, and keeps to one clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc follow {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set faults {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {u_sync_|reset_sync|reset_to} [$inst getName]]} {
    lappend faults "synchronizer flop [$inst getName] is a scan flop"
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  while {1} {
    set next [follow $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain branches or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $object"
      }
      break
    }
    incr length
    dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend faults "chain $chain loops"
      break
    }
  }
  if {[dict size $clocks] != 1} {
    lappend faults "chain $chain has clocks [dict keys $clocks]"
  }
  incr chained $length
  puts "chain $chain: $length flops on [dict keys $clocks]"
}
if {$chained != $scan_flops} {
  lappend faults "$chained of $scan_flops scan flops are on chains"
}
if {[llength $faults]} {
  fail "scan: [join $faults {; }]"
} else {
  pass "$chains chains hold all $scan_flops scan flops, each on one clock"
}

# STARTING UTILIZATION OVER THE L
# Cells, taps and macros of the floorplan, before any repair, over the L.
set start [load $floorplan_def]
set area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns $start [$master getWidth]] * [microns $start [$master getHeight]]}]
}
set l_area [expr {$width * $height - ($width - [lindex $notch_corner 0]) * ($height - [lindex $notch_corner 1])}]
set utilization [expr {100.0 * $area / $l_area}]
if {$utilization > $utilization_ceiling} {
  fail [format "starting utilization over the frozen L is %.2f%%, above %.1f%% (%.2f%% at freeze)" \
    $utilization $utilization_ceiling $freeze_utilization]
} else {
  pass [format "starting utilization over the frozen L is %.2f%% (%.2f%% at freeze)" $utilization $freeze_utilization]
}

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
