# HELD-NET ROUTING
# Procedures that the ECO's route and repair stages share. Unchanged nets
# are held as special nets, which the router leaves as they are; the
# callers keep them in the list held and the routed nets in changed.

# The cells that this ECO and its repair add.
proc new_cell {name} {
  return [expr {[string match eco2_* $name] || [string match {handshake_sampled_rst_n*} $name]}]
}

# Nets lose their wire and get new guides. A new net has no wire, so one of
# its pins is joined again to put it on the incremental router's list.
proc route_again {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    } else {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
}

# Wire on M1 and M2, and the ends of M3 wire where vias land on M2, as
# {x0 y0 x1 y1} in DBU.
proc low_wire {wire} {
  set result {}
  foreach segment [wire_segments $wire] {
    lassign $segment layer x0 y0 x1 y1
    if {$layer in {M1 M2}} {
      lappend result [list $x0 $y0 $x1 $y1]
    } elseif {$layer eq "M3"} {
      lappend result [list $x0 $y0 $x0 $y0] [list $x1 $y1 $x1 $y1]
    }
  }
  return $result
}

# For each new cell, the other nets with low wire within 0.1 um of it, as a
# dict of cell name and nets. Such wire can shut a pin of the cell off from
# the router, or leave its ways in too close together.
proc covering_nets {changed} {
  set block [ord::get_db_block]
  set new_boxes [dict create]
  foreach inst [$block getInsts] {
    if {[new_cell [$inst getName]]} {
      set box [$inst getBBox]
      dict set new_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set region [list [tcl::mathfunc::min {*}[lmap box [dict values $new_boxes] {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box [dict values $new_boxes] {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box [dict values $new_boxes] {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box [dict values $new_boxes] {lindex $box 3}]]]
  set near [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set covering [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $changed} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < [lindex $region 0] || [$box xMin] > [lindex $region 2] || [$box yMax] < [lindex $region 1] || [$box yMin] > [lindex $region 3]} {
      continue
    }
    foreach segment [low_wire $wire] {
      lassign $segment x0 y0 x1 y1
      dict for {name cell_box} $new_boxes {
        lassign $cell_box left bottom right top
        if {max($x0, $x1) >= $left - $near && min($x0, $x1) <= $right + $near
            && max($y0, $y1) >= $bottom - $near && min($y0, $y1) <= $top + $near} {
          dict lappend covering $name $net
        }
      }
    }
  }
  dict for {name nets} $covering {
    dict set covering $name [lsort -unique $nets]
  }
  return $covering
}

proc release_nets {nets} {
  upvar held held changed changed
  foreach net $nets {
    $net clearSpecial
    lappend changed $net
  }
  set held [lmap net $held {expr {$net in $nets ? [continue] : $net}}]
  route_again $nets
}

# A held wire can break a rule against a new pin or wire, such as an end of
# line beside it, which the router cannot mend, and a repair's route can
# leave a violation between two changed nets. The nets in such violations,
# trunks aside, lose their wire and are routed again, with the held nets
# near a new cell that holds the violation, at most max_rounds times.
# Violations against the trunk keep-outs are left to the final check, which
# runs without them. The router stops after max_seconds with violations
# left.
proc mend_held_violations {check_file drc_file tag max_rounds max_seconds} {
  upvar held held changed changed trunks trunks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    layout_route_check $check_file M2 M7
    set covering [covering_nets $changed]
    set offenders {}
    set sources {}
    set report [open $check_file]
    foreach line [split [read $report] "\n"] {
      if {[string match *srcs:* $line]} {
        set sources $line
        continue
      }
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]
          || [string match *obstruction* $sources]} {
        continue
      }
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {$block findNet $name}]
      set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
      set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
      dict for {name near_nets} $covering {
        set box [[$block findInst $name] getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend nets {*}$near_nets
        }
      }
      foreach net $nets {
        if {$net ne "NULL" && $net ni $offenders && $net ni $trunks} {
          lappend offenders $net
        }
      }
    }
    close $report
    puts "$tag: round $round: [llength $offenders] nets in or beside rule violations: [join [lmap net $offenders {$net getName}] { }]"
    if {![llength $offenders]} {
      return
    }
    set released [lmap net $offenders {expr {$net in $held ? $net : [continue]}}]
    foreach net $released {
      $net clearSpecial
      lappend changed $net
    }
    set held [lmap net $held {expr {$net in $released ? [continue] : $net}}]
    route_again $offenders
    layout_route_bounded $drc_file M2 M7 $max_seconds
  }
}
