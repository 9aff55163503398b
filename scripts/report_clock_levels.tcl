set clock $::env(CLOCK)
source [file join [file dirname [info script]] timing_view.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# TREE
# The clock is followed from its port through buffers and clock gates, as in
# the clock layer check. Each tree cell keeps its level below the port, its
# input pin and its parent cell; every register clock pin on the way is a
# sink of the cell that drives its net.
set bterm [$block findBTerm $clock]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  puts "FAIL no net on the port $clock"
  exit 1
}
set cells {}
set sinks {}
set macro_sinks 0
set queue [list [list [$bterm getNet] "" 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net parent level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A" || [string match ICG* $master] && $pin eq "CLK"} {
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      if {$output eq ""} {
        continue
      }
      set name [$inst getName]
      set wire [[$output getNet] getWire]
      dict set cells $name [dict create master $master level [expr {$level + 1}] parent $parent \
        input $name/$pin output $name/[[$output getMTerm] getName] \
        length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $dbu}]]
      lappend queue [list [$output getNet] $name [expr {$level + 1}]]
    } elseif {[[$inst getMaster] isBlock]} {
      incr macro_sinks
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks [list [$inst getName]/$pin $parent]
    } else {
      puts "FAIL clock net [$net getName] reaches [$inst getName] pin $pin, which is no clock pin"
      exit 1
    }
  }
}
if {![llength $sinks]} {
  puts "FAIL $clock reaches no register"
  exit 1
}

proc late_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "FAIL no pin $name"
    exit 1
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "FAIL no arrival at $name"
    exit 1
  }
  return $value
}

proc accumulate {name key value} {
  upvar $name table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}

dict for {name cell} $cells {
  dict set cells $name in [late_arrival [dict get $cell input]]
  dict set cells $name out [late_arrival [dict get $cell output]]
}

# STAGES OF EACH SINK
# Late arrivals at the corner, as in the clock report. The insertion of a
# sink splits into the port (its driver and the wire to the root cell), the
# cells and wires of the trunk, the clock gates, the cell that drives the
# sink's net and that net's wire.
set parts {port 0.0 trunk_cells 0.0 trunk_wires 0.0 gates 0.0 leaf_cell 0.0 leaf_wire 0.0}
set level_delay {}
set level_wire {}
set level_sinks {}
set depths {}
set gated {}
set insertion_sum 0.0
foreach sink $sinks {
  lassign $sink pin driver
  set arrival [late_arrival $pin]
  set insertion_sum [expr {$insertion_sum + $arrival}]
  set chain {}
  for {set name $driver} {$name ne ""} {set name [dict get $cells $name parent]} {
    set chain [linsert $chain 0 $name]
  }
  dict incr depths [llength $chain]
  set gates 0
  set previous_out 0.0
  set first 1
  foreach name $chain {
    set cell [dict get $cells $name]
    set level [dict get $cell level]
    set wire [expr {[dict get $cell in] - $previous_out}]
    set delay [expr {[dict get $cell out] - [dict get $cell in]}]
    if {$first} {
      accumulate parts port $wire
      set first 0
    } else {
      accumulate parts trunk_wires $wire
      accumulate level_wire [expr {$level - 1}] $wire
    }
    if {[string match ICG* [dict get $cell master]]} {
      incr gates
      accumulate parts gates $delay
    } elseif {$name eq $driver} {
      accumulate parts leaf_cell $delay
    } else {
      accumulate parts trunk_cells $delay
    }
    accumulate level_delay $level $delay
    dict incr level_sinks $level
    set previous_out [dict get $cell out]
  }
  set wire [expr {$arrival - $previous_out}]
  accumulate parts leaf_wire $wire
  set last [dict get $cells $driver level]
  accumulate level_wire $last $wire
  dict incr gated $gates
}
set count [llength $sinks]

# TABLES
# Per level below the port: the tree cells there, their types, the mean wire
# of the nets they drive, and the mean cell and following wire delay over the
# sinks whose clock passes that level.
puts [format "CLOCK LEVELS %s, mode %s, corner %s, %d register sinks, %d macro clock pins" $clock $mode $corner \
  $count $macro_sinks]
puts "units ps and um; late arrivals; sinks = register sinks whose clock passes the level"
puts [format "%5s %6s %7s %9s %9s %9s  %s" level cells sinks "wire um" "cell ps" "wire ps" types]
set deepest [tcl::mathfunc::max {*}[dict keys $depths]]
for {set level 1} {$level <= $deepest} {incr level} {
  set types {}
  set length 0.0
  set at_level 0
  dict for {name cell} $cells {
    if {[dict get $cell level] == $level} {
      dict incr types [regsub {_ASAP7_75t_} [dict get $cell master] _]
      set length [expr {$length + [dict get $cell length]}]
      incr at_level
    }
  }
  set through [expr {[dict exists $level_sinks $level] ? [dict get $level_sinks $level] : 0}]
  if {!$through} {
    continue
  }
  set type_text [join [lmap {type number} [lsort -stride 2 -index 1 -integer -decreasing $types] {
    format "%s %d" $type $number
  }] ", "]
  puts [format "%5d %6d %7d %9.1f %9.1f %9.1f  %s" $level $at_level $through [expr {$length / $at_level}] \
    [expr {[dict get $level_delay $level] / $through}] [expr {([dict exists $level_wire $level] ? [dict get $level_wire $level] : 0.0) / $through}] \
    $type_text]
}

puts "tree cells between port and sink: [join [lmap depth [lsort -integer [dict keys $depths]] {
  format "%d cells %d sinks" $depth [dict get $depths $depth]
}] {, }]"
puts "clock gates on the way: [join [lmap gates [lsort -integer [dict keys $gated]] {
  format "%d gates %d sinks" $gates [dict get $gated $gates]
}] {, }]"

set mean [expr {$insertion_sum / $count}]
set total 0.0
puts [format "mean insertion %.1f ps, made of:" $mean]
foreach {part label} {port "port driver and wire to the root cell" trunk_cells "trunk buffers"
                      trunk_wires "trunk wires" gates "clock gates" leaf_cell "cell driving the sink net"
                      leaf_wire "sink net wire"} {
  set value [expr {[dict get $parts $part] / $count}]
  set total [expr {$total + $value}]
  puts [format "  %-38s %7.1f ps %5.1f%%" $label $value [expr {100.0 * $value / $mean}]]
}
if {abs($total - $mean) > 0.5} {
  puts [format "FAIL the parts add to %.1f ps, not the mean insertion %.1f ps" $total $mean]
  exit 1
}
puts "CLOCK LEVELS DONE"
