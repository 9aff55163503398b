set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/5_3_place.odb
source $flow_dir/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a branch of their own, so their pins
# are taken off core_clk here and hung on the register tree once it stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

# TREE
# Buffers only, so that a macro buffer tapped from the tree keeps the
# polarity. The slew aim leaves a quarter of the 60 ps limit for routing and
# the slow corner. Clusters are kept under 30 um across, because a leaf that
# spans a macro has to route round it on M4 and M5.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
  -max_slew 45 -max_skew 30 -apply_ndr none -no_inverters -sink_clustering_max_diameter 30

# SMALL CLOCKS
# A clock of a few sinks may be left without a tree, which the clock checks
# fail, so such a clock gets a root buffer here.
proc sequential_master {name} {
  return [regexp {^(DFF|SDF|DLL|DHL|fakeram)} $name]
}
foreach port {core_clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[sequential_master [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "cts: $port drives $direct sinks directly; adding a root buffer"
    insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clkbuf_root_$port -net_name ${port}_root
  }
}

# CLOCK NETWORK BY NET
# A leaf net drives register, latch or macro clock pins. Every other net of
# the network (ports, buffers and clock gates only) is a trunk net.
proc tree_master {name} {
  return [regexp {^(BUF|INV|ICG)} $name]
}
proc clock_network {} {
  set block [ord::get_db_block]
  set kinds [dict create]
  set queue {}
  foreach port {core_clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kinds [$net getName]]} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[sequential_master $master]} {
        set kind leaf
      } elseif {[tree_master $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set kinds [$net getName] $kind
  }
  return $kinds
}

# DISTANT SINKS
# The tree builder can hang a sink far from its leaf buffer: on layout 4 one
# flop sat 38 um from the ten others of its leaf, and eight such flops had
# 160 to 223 ps of clock slew at every corner over their M4 and M5 leaf wire
# (signoff electrical, run full-4). The sinks of a buffer-driven leaf that lie
# farther than far_um from the buffer move to a new buffer of their own at
# their centre, driven from the leaf buffer's input net, so that the long
# stretch is trunk wire on M6 and M7.
set far_um 30
proc item_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_distant_sinks {far_um} {
  set block [ord::get_db_block]
  set far [expr {round($far_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  dict for {name kind} [clock_network] {
    if {$kind ne "leaf"} {
      continue
    }
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    lassign [item_centre [$driver getInst]] x0 y0
    set distant {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [item_centre [$iterm getInst]] x y
      if {abs($x - $x0) + abs($y - $y0) > $far} {
        lappend distant $iterm
      }
    }
    if {![llength $distant]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $distant {
      lassign [item_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master clkbuf_far_$count]
    $buffer setLocation [expr {$sum_x / [llength $distant]}] [expr {$sum_y / [llength $distant]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_far_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach iterm $distant {
      $iterm disconnect
      $iterm connect $leaf
    }
    puts "cts: [llength $distant] sinks of $name moved to clkbuf_far_$count"
    incr count
  }
  return $count
}
split_distant_sinks $far_um
global_connect

# TRUNK AND LEAF LAYERS
# Trunk nets are routed on M6 and M7 at double spacing. The kit's width table
# for M6 and M7 has no width between 0.032 and 0.16 um, so a double-width
# rule is written back at the least width, and its spacing with it. Leaf nets
# stay on M4 and M5, below the trunks, because on M2 and M3 a 50 um leaf
# reached several hundred ps of slew at global route. The rules are given
# again whenever nets are added.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
proc assign_clock_layers {} {
  set trunks 0
  set leaves 0
  dict for {name kind} [clock_network] {
    if {$kind eq "trunk"} {
      assign_ndr -ndr clock_trunk -net $name
      layout_net_layers [get_nets $name] M6-M7
      incr trunks
    } else {
      layout_net_layers [get_nets $name] M4-M5
      incr leaves
    }
  }
  puts "cts: $trunks trunk nets on M6-M7, $leaves leaf nets on M4-M5"
}
assign_clock_layers

# BALANCE ON THE FINAL LAYERS
# The trunks are faster on M6 and M7 than the tree builder's estimate, so the
# register tree is evened out again with the layer rules in place.
set ::clock_tree_built 1
read_sdc $flow_dir/grazer.sdc
detailed_placement
estimate_parasitics -placement
layout_balance_clocks 45 30
assign_clock_layers

# MACRO BUFFERS
# Each macro clock pin gets a BUFx12f beside it, driven from the ungated
# core_clk tree at a net that arrives 90 to 140 ps (slow corner) ahead of the
# registers next to the macro, the one nearest the pin, with at most two
# macros on one net. The macros then clock
# ahead of their registers, which meets their 50 ps input hold without delay
# buffers on every data pin and gives the same time to the read path. The
# register paths into the macros are short and have the time to spare.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ungated_nets {}
set leaf_buffers {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend ungated_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set drives_registers 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [sequential_master [[[$load getInst] getMaster] getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaf_buffers $inst
    } else {
      lappend queue [$output getNet]
    }
  }
}
estimate_parasitics -placement
set arrivals {}
foreach net $ungated_nets {
  lappend arrivals [list $net [net_arrival $net]]
}
puts "cts: [llength $leaf_buffers] ungated core_clk leaf buffers, [llength $ungated_nets] nets"

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taps [dict create]
proc tap_net {pin_x pin_y earliest latest} {
  global arrivals taps
  set source_net NULL
  set best 1e18
  foreach entry $arrivals {
    lassign $entry net arrival
    if {$arrival > $latest || $arrival < $earliest} {
      continue
    }
    if {[dict exists $taps [$net getName]] && [dict get $taps [$net getName]] >= 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set source_net $net
      }
    }
  }
  return $source_net
}

foreach macro $macros {
  set clock_pin [$macro findITerm clk]
  lassign [pin_center $clock_pin] pin_x pin_y
  set nearest NULL
  set best 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set register_arrival [net_arrival [[$nearest findITerm Y] getNet]]

  set name "clkbuf_macro_[string map {\\ {} [ _ ] _ . _} [$macro getName]]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # Beside the pin, outside the macro's halo
  set macro_box [$macro getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  # A tap far from the macro loses its lead in the wire, so a lead under
  # 70 ps is tried again from an earlier level of the tree. A tier without a
  # free net leaves the buffer on the tap of the tier before, so the tap and
  # its lead are kept apart from the tier's query.
  set tap NULL
  set lead 0.0
  foreach {earliest latest} {140.0 90.0 200.0 140.0 260.0 200.0} {
    set candidate [tap_net $pin_x $pin_y [expr {$register_arrival - $earliest}] [expr {$register_arrival - $latest}]]
    if {$candidate eq "NULL"} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set tap $candidate
    set lead [expr {$register_arrival - [get_property [get_pins "[$macro getName]/clk"] arrival_max_rise]}]
    if {$lead >= 70.0} {
      break
    }
  }
  if {$tap eq "NULL"} {
    error "cts: no tree net serves as a tap for [$macro getName]"
  }
  dict incr taps [$tap getName]
  puts [format "cts: %s on %s, %.1f ps ahead of its registers at %.1f ps" [$macro getName] \
    [$tap getName] $lead $register_arrival]
}
global_connect
detailed_placement
assign_clock_layers

# MACRO CLOCK ARRIVALS
estimate_parasitics -placement
foreach macro $macros {
  set pin [get_pins "[$macro getName]/clk"]
  puts [format "cts: %s clock at %.1f ps" [$macro getName] [get_property $pin arrival_max_rise]]
}
report_clock_skew

write_db $build/6_1_tree.odb
