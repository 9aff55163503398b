set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/5_1_global.odb
source $flow_dir/libraries.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# A flop belongs to the clock port that its clock pin traces back to, through
# clock gates, buffers and inverters.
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
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch $root {
    core_clk { lappend core_flops [list $inst $x $y] }
    reg_clk  { lappend reg_flops [list $inst $x $y] }
    default  { error "scan_stitch: [$inst getName] has no clock from core_clk or reg_clk" }
  }
}

# ORDER BY LOCATION
# Flops are ordered along horizontal bands of 10 um, west to east and back,
# so each chain covers a few bands and every hop is short.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set band [expr {10 * $dbu}]
set core_order [serpentine $core_flops $band]
set reg_order [serpentine $reg_flops $band]

# CHAINS
# Chains 0 to 14 share the core_clk flops evenly and chain 15 takes the
# reg_clk flops, so no chain crosses between the asynchronous clocks and none
# needs a lockup latch.
set core_chains 15
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains $reg_order

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are driven by buffers from a tie cell in the netlist; each
# buffer is moved onto the last flop of its chain.
proc output_buffer {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  error "scan_stitch: $name has no buffer to drive it"
}

set chain 0
foreach flops $chains {
  if {![llength $flops]} {
    error "scan_stitch: chain $chain is empty"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer_input [[output_buffer "scan_out\[$chain\]"] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "scan_stitch: chain $chain has [llength $flops] flops"
  incr chain
}

# TIE CELLS LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

write_db $build/5_2_stitch.odb
