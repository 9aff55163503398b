# Clock trunks on M6 and M7 apart from pin access, from the Grazer-CUE
# requirements (Technology change section). Pin access is a segment on another
# layer whose two ends lie within access_um of the same pin of its net. That
# covers the via stack down to a cell pin or port and the short jog that the
# router adds there. Vias add no length.
set clocks {core_clk reg_clk}
set trunk_layers {M6 M7}
set access_um 2.0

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
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# CLOCK NETWORKS
# Each net is followed from the clock port through buffers, inverters and
# clock gates. A net that drives a register, latch or macro clock pin is a
# leaf; a net that drives only buffers, inverters and clock gates is a trunk.
# Any other load of a clock net fails the check, since the walk cannot class it.
set kind {}
set clock_of {}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the port $clock"
    continue
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $kind $name]} {
      continue
    }
    dict set kind $name trunk
    dict set clock_of $name $clock
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && $pin eq "A"
          || [string match ICG* [$master getName]] && $pin eq "CLK"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set kind $name leaf
      } else {
        fail "clock net $name reaches [$inst getName] pin $pin, which is no clock pin"
      }
    }
  }
}

# WIRE BY LAYER
# The wire of each net is decoded into straight segments. Virtual wires and
# patches add no length. Decoder opcodes: 0 path, 1 junction, 2 short,
# 3 virtual wire, 4 point, 5 point with extension, 6 and 7 via, 12 end.
proc segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set result {}
  set layer ""
  set previous {}
  set virtual 0
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set previous {}
        set virtual [expr {$opcode == 3}]
      }
      1 {
        set layer [[$decoder getLayer] getName]
        set previous [dict get $points [$decoder getJunctionValue]]
        set virtual 0
      }
      4 - 5 {
        set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        dict set points [$decoder getJunctionId] $point
        if {[llength $previous] && !$virtual} {
          lappend result [list $layer {*}$previous {*}$point]
        }
        set previous $point
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
        if {[llength $previous]} {
          dict set points [$decoder getJunctionId] $previous
        }
      }
      12 {
        break
      }
    }
  }
  $decoder -delete
  return $result
}

proc pin_access {boxes x0 y0 x1 y1 margin} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) >= $left - $margin && max($x0, $x1) <= $right + $margin
        && min($y0, $y1) >= $bottom - $margin && max($y0, $y1) <= $top + $margin} {
      return 1
    }
  }
  return 0
}

set layers {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set length {}
set nets {}
set unrouted {}
set off_layer {}
set access_total 0.0
set margin [expr {round($access_um * $dbu)}]
dict for {name net_kind} $kind {
  set net [$block findNet $name]
  set group "[dict get $clock_of $name] $net_kind"
  dict incr nets $group
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set pins {}
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    set box [$object getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set beyond 0.0
  foreach segment [segments $wire] {
    lassign $segment layer x0 y0 x1 y1
    set microns [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    dict update length "$group $layer" sum {
      set sum [expr {[info exists sum] ? $sum + $microns : $microns}]
    }
    if {$net_kind ne "trunk" || $layer in $trunk_layers} {
      continue
    }
    if {[pin_access $pins $x0 $y0 $x1 $y1 $margin]} {
      set access_total [expr {$access_total + $microns}]
    } else {
      set beyond [expr {$beyond + $microns}]
    }
  }
  if {$beyond > 0.0} {
    lappend off_layer [list $name $beyond]
  }
}

# TABLE
# Routed wire in um by clock, kind and layer. Layers that no clock net uses
# are left out.
set used {}
foreach layer $layers {
  foreach key [dict keys $length "* $layer"] {
    if {$layer ni $used} {
      lappend used $layer
    }
  }
}
puts [format "%-9s %-6s %6s %s %10s" clock kind nets [join [lmap layer $used {format %9s $layer}] " "] total]
foreach clock $clocks {
  foreach net_kind {trunk leaf} {
    set group "$clock $net_kind"
    set row {}
    set total 0.0
    foreach layer $used {
      set value 0.0
      if {[dict exists $length "$group $layer"]} {
        set value [dict get $length "$group $layer"]
      }
      lappend row [format %9.1f $value]
      set total [expr {$total + $value}]
    }
    set count [expr {[dict exists $nets $group] ? [dict get $nets $group] : 0}]
    puts [format "%-9s %-6s %6d %s %10.1f" $clock $net_kind $count [join $row " "] $total]
  }
}
puts [format "trunk wire off %s within %.1f um of a pin: %.1f um" [join $trunk_layers /] $access_um $access_total]

# VERDICT
if {![dict size $kind]} {
  fail "no clock net found"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] clock nets have no routed wire, such as [lrange $unrouted 0 4]"
}
if {[llength $off_layer]} {
  set worst [lsort -real -decreasing -index 1 $off_layer]
  set listed [lmap item [lrange $worst 0 4] {format "%s (%.1f um)" {*}$item}]
  fail "[llength $off_layer] trunk nets have wire off [join $trunk_layers /] beyond pin access: [join $listed {, }]"
}
if {$failures} {
  puts "CLOCK LAYERS FAILED: $failures"
  exit 1
}
puts "CLOCK LAYERS PASSED"
