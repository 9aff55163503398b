set flow_dir $::env(FLOW_DIR)
set build $::env(ECO_BUILD_DIR)

read_db $::env(BASE_DB)
source $flow_dir/libraries.tcl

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
    error "eco insert: no instance $name in the release 1.1 database"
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco insert: net [$net getName] has no driver"
}

# The registers, clock gates and macros that a net reaches through
# combinational cells, as INSTANCE/PIN.
proc reach {nets} {
  set seen [dict create]
  set endpoints [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ASYNC|DLL|DHL|ICG|fakeram)} $master]} {
        dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort [dict keys $endpoints]]
}

# The net that a buffer tree copies.
proc buffer_root {net} {
  set driver [net_driver $net]
  while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# HANDSHAKE RESET
# The core side's reset reaches the request synchronizer's clear through a
# buffer tree. Its root is driven by the gate that joins the two
# synchronized resets, which must read the reg_clk reset's bypass output.
set handshake [buffer_root [pin_net {u_regs.u_sync_request.first$_DFF_PN0_} RESETN]]
set join_gate [[net_driver $handshake] getInst]
set reg_bypass [pin_net u_reg_reset_to_core.u_bypass_gate Y]
set join_inputs [lmap iterm [$join_gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
if {$reg_bypass ni $join_inputs} {
  error "eco insert: [$join_gate getName] drives [$handshake getName] but does not read the reg_clk reset"
}
set reg_second [pin_net {u_reg_reset_to_core.second$_DFF_PN0_} QN]
set reached [reach [list $reg_second $reg_bypass]]
puts "eco insert: the reg_clk reset's synchronizer reaches [llength $reached] register, gate and macro pins before the ECO"
puts "eco insert: handshake reset [$handshake getName], [llength [$handshake getITerms]] pins, joined by [$join_gate getName] ([[$join_gate getMaster] getName])"

# SAMPLED RESET
# The join gate now drives only the D pin of a new register, and the
# register's output ANDed with the core reset drives the release net, so
# every load of the core side takes the reg_clk reset at a core_clk edge and
# the core reset at once. The core reset is taken from the join gate's own
# input. The register keeps the patched RTL's name and is a scan flop, as
# the scan swap stage makes them.
set core_reset [[$join_gate findITerm B] getNet]
set core_second [pin_net {u_core_reset_sync.second$_DFF_PN0_} QN]
set core_gate [[net_driver [buffer_root $core_reset]] getInst]
if {$core_second ni [lmap iterm [$core_gate getITerms] {expr {[$iterm isInputSignal] ? [buffer_root [$iterm getNet]] : [continue]}}]} {
  error "eco insert: [$join_gate getName]/B is not the core reset"
}
set raw [odb::dbNet_create $block eco2_handshake_raw]
set sampled_n [odb::dbNet_create $block eco2_handshake_sampled_n]
set sampled [odb::dbNet_create $block eco2_handshake_sampled]
[$join_gate findITerm Y] disconnect
[$join_gate findITerm Y] connect $raw
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {handshake_sampled_rst_n$_SDFF_PP0_}]
[$flop findITerm D] connect $raw
[$flop findITerm QN] connect $sampled_n
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] eco2_handshake_inv]
[$inverter findITerm A] connect $sampled_n
[$inverter findITerm Y] connect $sampled
set join [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] eco2_handshake_and]
[$join findITerm A] connect $sampled
[$join findITerm B] connect $core_reset
[$join findITerm Y] connect $handshake
foreach net [list $raw $sampled_n $sampled $core_reset $handshake] {
  mark_changed $net
}
set new_insts [list $flop $inverter $join]

# PATCH MODULE
# Revision 2's patch joins the two synchronized resets again for the PEAK
# clear and the answer select. The three inputs that carried the reg_clk
# reset take the sampled reset, and the inverter of that reset's second
# stage loses its only load and is removed.
set core_bypass [pin_net u_core_reset_sync.u_bypass_gate Y]
set second_inverter [find_inst eco1_093]
set reg_join [find_inst eco1_094]
set core_join [find_inst eco1_098]
if {[[$second_inverter findITerm A] getNet] ne $reg_second
    || [[$reg_join findITerm A1] getNet] ne [[$second_inverter findITerm Y] getNet]
    || [[$core_join findITerm C] getNet] ne $reg_bypass
    || $core_bypass ni [lmap iterm [[[net_driver [[$core_join findITerm B] getNet]] getInst] getITerms] {$iterm getNet}]} {
  error "eco insert: the patch's reset gates eco1_093, eco1_094 and eco1_098 are not as synthesized"
}
foreach {inst pin} [list $reg_join A1 $reg_join A2 $core_join C] {
  set iterm [$inst findITerm $pin]
  mark_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $sampled
  puts "eco insert: [$inst getName]/$pin takes the sampled reset"
}
mark_changed $reg_second
set dead [[$second_inverter findITerm Y] getNet]
if {[llength [$dead getITerms]] != 1} {
  error "eco insert: [$dead getName] still has loads"
}
odb::dbInst_destroy $second_inverter
odb::dbNet_destroy $dead

# REACH OF THE REG_CLK RESET
# After the edits the reg_clk reset's synchronizer reaches the new register
# alone. Before them it reached the core side and the registers that its
# accesses write, so a count of one there means the search found nothing.
set expected [list "[$flop getName]/D"]
if {[llength $reached] <= 1} {
  error "eco insert: the reach search found [llength $reached] pins before the ECO"
}
set reached [reach [list $reg_second $reg_bypass]]
if {$reached ne $expected} {
  error "eco insert: the reg_clk reset still reaches [llength $reached] pins: [lrange $reached 0 9]"
}
puts "eco insert: the reg_clk reset's synchronizer reaches $reached alone"

# PLACEMENT TARGETS
# Both new cells aim at the join gate, and the legalizer sets them beside it.
lassign [inst_centre $join_gate] join_x join_y
set location [dict create]
foreach inst $new_insts {
  dict set location [$inst getName] [list $join_x $join_y]
}

# CLOCK LEAF
# The register hangs on the nearest ungated core_clk leaf of the register
# unit.
set best_leaf NULL
set best_distance 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} {
    continue
  }
  set regs_sinks 0
  set leaf_driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    } elseif {[string match u_regs.* [[$iterm getInst] getName]]} {
      incr regs_sinks
    }
  }
  if {$regs_sinks == 0 || $leaf_driver eq "NULL"} {
    continue
  }
  lassign [inst_centre $leaf_driver] x y
  set distance [expr {abs($x - $join_x) + abs($y - $join_y)}]
  if {$best_leaf eq "NULL" || $distance < $best_distance} {
    set best_leaf $net
    set best_distance $distance
  }
}
if {$best_leaf eq "NULL"} {
  error "eco insert: no core_clk leaf of the register unit"
}
[$flop findITerm CLK] connect $best_leaf
mark_changed $best_leaf
puts "eco insert: [$flop getName] on [$best_leaf getName], its driver [format %.1f [expr {double($best_distance) / $dbu}]] um from the join gate"

# SCAN INSERTION
# The register goes into its leaf's chain just ahead of the nearest scan
# register: it takes over that register's scan input net and drives its SI.
set after NULL
set after_distance 0
foreach iterm [$best_leaf getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $flop} {
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lassign [inst_centre $inst] x y
  set distance [expr {abs($x - $join_x) + abs($y - $join_y)}]
  if {$after eq "NULL" || $distance < $after_distance} {
    set after $inst
    set after_distance $distance
  }
}
if {$after eq "NULL"} {
  error "eco insert: leaf [$best_leaf getName] has no scan register"
}
set scan_in [[$after findITerm SI] getNet]
set scan_enable [[$after findITerm SE] getNet]
[$flop findITerm SI] connect $scan_in
[$flop findITerm SE] connect $scan_enable
[$after findITerm SI] disconnect
[$after findITerm SI] connect $sampled_n
mark_changed $scan_in
mark_changed $scan_enable
puts "eco insert: [$flop getName] scans into [$after getName]"

# LEGALIZE
# Release cells are locked, so only the new cells move, into the gaps that
# the removed fillers leave. The fill is placed again after routing.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
  lassign [dict get $location [$inst getName]] x y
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
# A site is kept free on each side of a new cell, as in revision 2's ECO,
# so that the held wire beside it leaves its pins room.
set_placement_padding -instances $new_insts -left 1 -right 1
detailed_placement

# REPAIR OF THE NEW LOGIC
# Release cells and unchanged nets are untouchable, so only the new cells
# are sized and only the changed nets buffered. Setup keeps 40 ps in hand
# for the route, and hold the release's 6 ps.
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
report_worst_slack -min
report_checks -path_delay max -through [get_pins {handshake_sampled_rst_n*/QN eco2_*/Y}] -format full_clock_expanded
report_checks -path_delay min -to [get_pins {handshake_sampled_rst_n*/D}] -format full_clock_expanded

dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}
check_placement -verbose
global_connect

# Every net of a cell added here, by the ECO or by the repair, is changed.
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
