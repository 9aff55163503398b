set flow_dir $::env(FLOW_DIR)
set build $::env(ECO_BUILD_DIR)

read_db $::env(RELEASE_DB)
source $flow_dir/libraries.tcl
source $::env(PATCH_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed [dict create]

proc mark_changed {net} {
  global changed
  dict set changed [$net getName] 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco insert: no instance $name in the release database"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco insert: $name/$pin has no net"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RELEASE NETS OF THE PATCH'S INPUTS
# The patch reads registers and gates that keep their RTL names in the
# release netlist. A register's net is its QN, so the patch takes those
# inputs inverted.
set port_nets [dict create]
set test_mode_loads [[[$block findBTerm test_mode] getNet] getITerms]
if {[llength $test_mode_loads] != 1} {
  error "eco insert: test_mode has [llength $test_mode_loads] loads at its port, one buffer expected"
}

# test_mode is held by case analysis in every mode, so the repair leaves its
# slew alone. The patch takes it from the branch of its buffer tree whose
# driver lies nearest the core reset synchronizer, which the patch also
# reads, rather than from the port buffer 75 um away (4 pins at 169 ps of
# slew, signoff electrical on the first ECO layout).
set reset_centre [inst_centre [find_inst u_core_reset_sync.u_bypass_gate]]
set tree [list [[[lindex $test_mode_loads 0] getInst] findITerm Y]]
set best_net NULL
set best_distance 0
while {[llength $tree]} {
  set driver [lindex $tree 0]
  set tree [lrange $tree 1 end]
  set net [$driver getNet]
  lassign [inst_centre [$driver getInst]] x y
  set distance [expr {abs($x - [lindex $reset_centre 0]) + abs($y - [lindex $reset_centre 1])}]
  if {$best_net eq "NULL" || $distance < $best_distance} {
    set best_net $net
    set best_distance $distance
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend tree [$inst findITerm Y]
    }
  }
}
puts "eco insert: test_mode taken from [$best_net getName], driver [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from the reset synchronizer"
dict set port_nets test_mode $best_net
dict set port_nets core_bypass_n [pin_net u_core_reset_sync.u_bypass_gate Y]
dict set port_nets core_second_n [pin_net {u_core_reset_sync.second$_DFF_PN0_} QN]
dict set port_nets reg_bypass_n [pin_net u_reg_reset_to_core.u_bypass_gate Y]
dict set port_nets reg_second_n [pin_net {u_reg_reset_to_core.second$_DFF_PN0_} QN]
dict set port_nets access_valid_n [pin_net {u_regs.access_valid$_SDFF_PP0_} QN]
dict set port_nets access_we_n [pin_net {u_regs.access_we$_SDFF_PP0_} QN]
dict set port_nets access_clear_n [pin_net {u_regs.access_wdata[1]$_SDFF_PP0_} QN]

# The address registers start the read mux's late paths, with 40 to 60 ps
# of slack at the answer register. The patch taps each through a buffer
# placed beside the register, so the release net gains one small load and
# no wire.
set taps [dict create]
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set bit 0} {$bit < 12} {incr bit} {
  set register "u_regs.access_addr\[$bit\]\$_SDFF_PP0_"
  set release_net [pin_net $register QN]
  set tap [odb::dbInst_create $block $tap_master "eco1_tap_addr$bit"]
  set tap_net [odb::dbNet_create $block "eco1_addr_n$bit"]
  [$tap findITerm A] connect $release_net
  [$tap findITerm Y] connect $tap_net
  dict set taps [$tap getName] [inst_centre [find_inst $register]]
  dict set port_nets "access_addr_n\[$bit\]" $tap_net
  mark_changed $release_net
  mark_changed $tap_net
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set port_nets "locks_held_n\[$bit\]" [pin_net "u_lock_table.locks_held\[$bit\]\$_SDFF_PP0_" QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set port_nets "events_parked_n\[$bit\]" [pin_net "u_lock_table.events_parked\[$bit\]\$_SDFF_PP0_" QN]
}

# ANSWER REGISTER D PINS
# Bits [14:8] and [25:16] of the read-answer register take the patch's
# outputs. The release D net stays in place and becomes the patch's base
# input, so no release cell loses its load.
set answer_pins [dict create]
foreach {field low width} {locks 8 7 events 16 10} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop [find_inst "u_regs.answer_rdata\[[expr {$low + $bit}]\]\$_SDFF_PP0_"]
    set d_pin [$flop findITerm D]
    set base [$d_pin getNet]
    dict set port_nets "base_${field}\[$bit\]" $base
    set answer [odb::dbNet_create $block "eco1_answer_d[expr {$low + $bit}]"]
    $d_pin disconnect
    $d_pin connect $answer
    dict set port_nets "answer_${field}\[$bit\]" $answer
    mark_changed $base
    mark_changed $answer
  }
}
foreach port $patch_ports {
  lassign $port name direction width
  set bits [list $name]
  if {$width > 1} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    if {$name ne "clk" && ![dict exists $port_nets $bit]} {
      error "eco insert: patch port $bit has no release net"
    }
  }
}

# PATCH CELLS
# Combinational cells are named eco1_N after the patch netlist. Registers
# keep the patched RTL's names under u_regs and become scan flops of the
# same drive and threshold, as the scan swap stage makes them.
set new_insts [lmap name [dict keys $taps] {find_inst $name}]
set new_flops {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
    # The database keeps bus brackets in instance names escaped, as the
    # release registers have them; unescaped, the DEF reads them as a bus.
    set inst_name "u_regs.[string map {\[ \\\[ \] \\\]} $name]"
  } elseif {[regexp {^_([0-9]+)_$} $name -> number]} {
    set inst_name "eco1_$number"
  } else {
    error "eco insert: unexpected patch cell $name"
  }
  set master_db [$db findMaster $master]
  if {$master_db eq "NULL"} {
    error "eco insert: no master $master"
  }
  set inst [odb::dbInst_create $block $master_db $inst_name]
  if {$inst eq "NULL"} {
    error "eco insert: could not create $inst_name"
  }
  lappend new_insts $inst
  if {[string match SDFH* $master]} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    if {$net_name eq "clk"} {
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      regsub {^_([0-9]+)_$} $net_name {eco1_n\1} inner_name
      set net [$block findNet $inner_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $inner_name]
      }
    }
    [$inst findITerm $pin] connect $net
    mark_changed $net
  }
}
puts "eco insert: [llength $new_insts] cells added, [llength $new_flops] of them registers"

# PLACEMENT TARGETS
# A cell that drives an answer register's D pin goes next to that register,
# since the release path into it keeps only 40 to 120 ps of slack. Every
# other new cell aims at the weighted mean of the cells on its nets, each net
# weighing one over its fanout so that the wide select nets pull little.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
set location [dict create]
set anchored [dict create]
dict for {name centre} $taps {
  dict set location $name $centre
  dict set anchored $name 1
}
foreach inst $new_insts {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[string match eco1_answer_d* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set location [$inst getName] [inst_centre [$iterm getInst]]
        dict set anchored [$inst getName] 1
      }
    }
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [expr {[llength [$net getITerms]] - 1}]
      if {$others < 1} {
        continue
      }
      set weight [expr {1.0 / $others}]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set name [$other_inst getName]
        if {$name eq [$inst getName]} {
          continue
        }
        if {[dict exists $new_names $name]} {
          if {![dict exists $location $name]} {
            continue
          }
          lassign [dict get $location $name] x y
        } else {
          lassign [inst_centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_weight [expr {$sum_weight + $weight}]
      }
    }
    if {$sum_weight > 0} {
      dict set location [$inst getName] [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $location [$inst getName]]} {
    error "eco insert: no placement target for [$inst getName]"
  }
}

# CLOCK LEAVES
# The new registers hang on the register unit's ungated core_clk leaves, at
# most four on any one leaf, each on the nearest leaf buffer with room.
set max_per_leaf 4
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} {
    continue
  }
  set regs_sinks 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match u_regs.* [[$iterm getInst] getName]]} {
      incr regs_sinks
    }
  }
  if {$regs_sinks > 0 && $driver ne "NULL"} {
    lappend leaves [list $net {*}[inst_centre $driver]]
  }
}
puts "eco insert: [llength $leaves] core_clk leaves of the register unit: [join [lmap leaf $leaves {[lindex $leaf 0] getName}] { }]"
set leaf_load [dict create]
set flop_leaf [dict create]
foreach flop $new_flops {
  lassign [dict get $location [$flop getName]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set name [$net getName]
    if {[dict exists $leaf_load $name] && [dict get $leaf_load $name] >= $max_per_leaf} {
      continue
    }
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco insert: no core_clk leaf has room for [$flop getName]"
  }
  lassign $best net leaf_x leaf_y
  dict incr leaf_load [$net getName]
  dict set flop_leaf [$flop getName] $net
  [$flop findITerm CLK] connect $net
  mark_changed $net
  # Pull the register a third of the way towards its leaf buffer.
  dict set location [$flop getName] [list [expr {($x * 2 + $leaf_x) / 3}] [expr {($y * 2 + $leaf_y) / 3}]]
}
dict for {name count} $leaf_load {
  puts "eco insert: leaf $name takes $count new registers"
}

# SCAN INSERTION
# Each new register goes into a core_clk chain just ahead of a register on
# its own leaf: it takes over that register's scan input net and drives its
# SI. Chains 0 to 14 hold only core_clk registers and chain 15 only reg_clk
# ones, so no new register stands beside a reg_clk segment.
set used [dict create]
foreach flop $new_flops {
  set leaf [dict get $flop_leaf [$flop getName]]
  lassign [dict get $location [$flop getName]] x y
  set after NULL
  set after_distance 0
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $used [$inst getName]] || [dict exists $new_names [$inst getName]]} {
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [inst_centre $inst] inst_x inst_y
    set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
    if {$after eq "NULL" || $distance < $after_distance} {
      set after $inst
      set after_distance $distance
    }
  }
  if {$after eq "NULL"} {
    error "eco insert: leaf [$leaf getName] has no scan register free for [$flop getName]"
  }
  dict set used [$after getName] 1
  set scan_in [[$after findITerm SI] getNet]
  set scan_enable [[$after findITerm SE] getNet]
  set scan_out [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect $scan_enable
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $scan_out
  mark_changed $scan_in
  mark_changed $scan_enable
  mark_changed $scan_out
  puts "eco insert: [$flop getName] scans into [$after getName]"
}

# LEGALIZE
# Release cells are locked, so only the new cells move, into the gaps that
# the removed fillers leave. The fill is placed again after routing.
foreach inst $new_insts {
  lassign [dict get $location [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
# A site is kept free on each side of a new cell. Abutting a cell whose
# wires are held, a small cell's adjacent pins could be left with ways in
# too close together (an end-of-line violation on M2 between B1 and B2 of
# an AO32x1 that no route mended).
set_placement_padding -instances $new_insts -left 1 -right 1
detailed_placement

# REPAIR OF THE NEW LOGIC
# Limits and timing are repaired before routing, on placement estimates of
# every net. Release cells and unchanged nets are untouchable, so only the
# new cells are sized and only the changed nets buffered. Setup keeps 40 ps
# in hand for the route, and hold the release's 6 ps for flat timing at
# the top (doc/integration.rst).
set ::clock_tree_built 1
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl
estimate_parasitics -placement
set release_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    lappend release_insts $inst
  }
}
set fixed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
    lappend fixed_nets $net
  }
}
set_dont_touch $release_insts
set_dont_touch $fixed_nets
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 6
detailed_placement
unset_dont_touch $fixed_nets
unset_dont_touch $release_insts
report_worst_slack -max
report_checks -path_delay max -format full_clock_expanded
report_worst_slack -min

dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}
check_placement -verbose
global_connect

# Every net of a cell added here, by the patch or by the repair, is changed.
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      mark_changed $net
    }
  }
}
puts "eco insert: $added cells added in all"

set moved 0
dict for {name target} $location {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $target x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "eco insert: largest move from target [format %.1f [expr {double($moved) / $dbu}]] um"

# CHANGED NETS
# The route stage rips up and routes these nets alone.
set file [open $build/eco_changed_nets.txt w]
set kept 0
foreach name [lsort [dict keys $changed]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
    incr kept
  }
}
close $file
puts "eco insert: $kept nets changed"

write_db $build/eco_1_insert.odb
