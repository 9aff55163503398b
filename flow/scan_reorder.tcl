set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/6_1_tree.odb
source $flow_dir/libraries.tcl

set block [ord::get_db_block]

# ORDER OF THE CLOCK TREE
# Once the tree stands, the chains are stitched again in the order in which a
# depth-first walk of the tree reaches the flops, so that nearly every shift
# hop joins two flops on one leaf buffer or on sibling leaves. Their clock
# paths then share all but the last stage, which keeps the shift paths' hold
# repair small.
proc location_key {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
proc tree_flops {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops [list $inst {*}[location_key $inst]]
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list [$output getNet] {*}[location_key $inst]]
        }
      }
    }
  }
  set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $flops]] {lindex $entry 0}]
  foreach child [lsort -integer -index 1 [lsort -integer -index 2 $children]] {
    lappend order {*}[tree_flops [lindex $child 0]]
  }
  return $order
}
set core_order [tree_flops [[$block findBTerm core_clk] getNet]]
set reg_order [tree_flops [[$block findBTerm reg_clk] getNet]]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $core_order] + [llength $reg_order] != $scan_flops} {
  error "scan_reorder: the tree reaches [expr {[llength $core_order] + [llength $reg_order]}] of $scan_flops scan flops"
}

# CHAINS
# As before, chains 0 to 14 share the core_clk flops evenly and chain 15
# takes the reg_clk flops.
set core_chains 15
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains $reg_order

# CHAIN ENDS
# Placement repair may have buffered the scan ports, with buffers or pairs of
# inverters, so each chain starts on the net that feeds a scan input behind
# them, and ends on the input of the first buffer in front of its scan output.
# The walk back from the output stops at a net with other loads, because a
# repair buffer there also drives the last flop's functional fanout.
proc chain_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan_reorder: no scan input behind $port"
}
proc chain_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set input NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {$input ne "NULL" && $loads != 1} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  if {$input eq "NULL"} {
    error "scan_reorder: no buffer drives $port"
  }
  return $input
}

set inputs {}
set outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend inputs [chain_input "scan_in\[$chain\]"]
  lappend outputs [chain_output "scan_out\[$chain\]"]
}

# STITCH
set chain 0
foreach flops $chains {
  set previous [lindex $inputs $chain]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer_input [lindex $outputs $chain]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "scan_reorder: chain $chain has [llength $flops] flops"
  incr chain
}

# BUFFERS LEFT WITHOUT LOADS
# Repair buffers that fed only scan inputs are removed, with their nets.
set removed 0
for {set round 0} {$round < 16} {incr round} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan_reorder: $removed buffers without loads removed"

write_db $build/6_2_reorder.odb
