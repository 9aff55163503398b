# INSTANCE LIST OF ONE CHECKPOINT
# Buffers and inverters also get the kinds of pin that they serve, found by
# walking forward through further buffers and inverters: sram (a macro
# input), scan (a scan input) or other.
proc through_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc served_kinds {inst} {
  set kinds {}
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      dict set kinds other 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        dict set kinds sram 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        dict set kinds scan 1
      } elseif {[through_cell $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set kinds other 1
      }
    }
  }
  if {![dict size $kinds]} {
    return none
  }
  return [join [lsort [dict keys $kinds]] +]
}

proc list_checkpoint {checkpoint list_file} {
  if {[file extension $checkpoint] eq ".v"} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_verilog $checkpoint
    link_design $::env(TOP)
  } else {
    read_db $checkpoint
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $list_file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set serves -
    if {[through_cell $master]} {
      set serves [served_kinds $inst]
    }
    puts $out [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] \
      [format %.5f $area] $serves] \t]
  }
  close $out
  puts "cell_origin: [llength [$block getInsts]] instances of $checkpoint"
}

# With CHECKPOINT set, the layout tool only lists that checkpoint. The rest
# runs in plain tclsh on the lists of all stages.
if {[info exists ::env(CHECKPOINT)]} {
  list_checkpoint $::env(CHECKPOINT) $::env(LIST)
  exit 0
}

# ORIGIN RULES
# First match wins. Each rule gives the origin, the stages at which such a
# cell may first appear, and patterns for its name, its master and the pins
# that it serves. The names are those that each command gives its cells.
set repair_stages {5_3_place 6_3_cts 7_1_groute 7_2_route}
set rules [list \
  [list "tap and end cap cells" {2_floorplan} {^(TAP_|PHY_EDGE_ROW_)} {^TAPCELL_} .*] \
  [list "fill" {8_final} {^FILLER_} {^FILLER} .*] \
  [list "port buffers" {5_3_place} {^(input|output)[0-9]+$} {^BUF} .*] \
  [list "port buffers, late" {5_3_place} {_port_buf[0-9]*$} {^BUF} .*] \
  [list "placement repair, in global placement" {5_1_global} {^rebuffer[0-9]+$} {^(BUF|INV|CKINV)} .*] \
  [list "placement repair, buffers" $repair_stages {^load_slew[0-9]+$} {^(BUF|INV|CKINV)} .*] \
  [list "placement repair, long wires" $repair_stages {^wire[0-9]+$} {^(BUF|INV|CKINV)} .*] \
  [list "placement repair, tie cells" $repair_stages {_[0-9]+$} {^TIE} .*] \
  [list "setup repair, buffers" $repair_stages {^rebuffer[0-9]+$} {^(BUF|INV|CKINV)} .*] \
  [list "setup repair, rebuilt logic" $repair_stages {^remap[0-9]+$} .* .*] \
  [list "hold repair, SRAM macro inputs" $repair_stages {^hold[0-9]+$} {^(BUF|INV|CKINV|HB)} {^sram$}] \
  [list "hold repair, scan shift paths" $repair_stages {^hold[0-9]+$} {^(BUF|INV|CKINV|HB)} {^scan$}] \
  [list "hold repair, other pins" $repair_stages {^hold[0-9]+$} {^(BUF|INV|CKINV|HB)} {^other$}] \
  [list "hold repair, mixed pins" $repair_stages {^hold[0-9]+$} {^(BUF|INV|CKINV|HB)} {\+}] \
  [list "clock tree, gate clones" {6_1_tree} .* {^ICG} .*] \
  [list "clock tree, SRAM macro clock buffers" {6_1_tree} {^clkbuf_macro_} {^BUF} .*] \
  [list "clock tree, distant sink buffers" {6_1_tree} {^clkbuf_far_[0-9]+$} {^BUF} .*] \
  [list "clock tree, root buffers" {6_1_tree} {^clkbuf_root_} {^BUF} .*] \
  [list "clock tree, buffers" {6_1_tree} {^clkbuf_} {^BUF} .*] \
]

proc origin_of {stage name master serves} {
  foreach rule $::rules {
    lassign $rule origin stages name_pattern master_pattern serves_pattern
    if {$stage in $stages && [regexp $name_pattern $name] && [regexp $master_pattern $master]
        && [regexp $serves_pattern $serves]} {
      return $origin
    }
  }
  return ""
}

# LISTS
set list_dir $::env(LIST_DIR)
set stages $::env(STAGES)
set failures {}
foreach stage $stages {
  set path $list_dir/$stage.tsv
  if {![file exists $path]} {
    puts "FAIL no instance list $path"
    exit 1
  }
  set cells [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      puts "FAIL $path: unparsed line: $line"
      exit 1
    }
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  set listed($stage) $cells
}
set synth_stage [lindex $stages 0]
set final_stage [lindex $stages end]
set synth $listed($synth_stage)
set final $listed($final_stage)

# FIRST APPEARANCE
# A cell counts from the earliest stage since which it stood in every list
# without a break, so a cell removed and made again under the same name
# counts from its second making.
set first [dict create]
set present [dict keys $final]
foreach name $present {
  dict set first $name $final_stage
}
foreach stage [lreverse [lrange $stages 0 end-1]] {
  set cells $listed($stage)
  set still {}
  foreach name $present {
    if {[dict exists $cells $name]} {
      dict set first $name $stage
      lappend still $name
    }
  }
  set present $still
}

# SYNTHESIZED CELLS
# The scan swap gives a flop its scan twin under the same name, which is not
# a resize; a later change of master is.
set synth_cells 0
set synth_kept 0
set resized 0
set scan_swapped 0
set removed [dict create]
dict for {name entry} $synth {
  lassign $entry master type
  if {$type eq "BLOCK"} {
    continue
  }
  incr synth_cells
  if {![dict exists $final $name] || [dict get $first $name] ne $synth_stage} {
    set gone $final_stage
    foreach stage [lrange $stages 1 end] {
      if {![dict exists $listed($stage) $name]} {
        set gone $stage
        break
      }
    }
    dict incr removed $gone
    continue
  }
  incr synth_kept
  set final_master [lindex [dict get $final $name] 0]
  set swapped [expr {[string match DFFHQN* $master] && [string match SDFH* $final_master]}]
  if {$swapped} {
    incr scan_swapped
    set twin [string map {DFFHQN SDFH} $master]
    if {$final_master ne $twin} {
      incr resized
    }
  } elseif {$final_master ne $master} {
    incr resized
  }
}

# POWER AT SS IN THE SIGN-OFF WORKLOAD
# The per-instance table of a sign-off power run, in watts.
set power_file [expr {[info exists ::env(POWER_TSV)] ? $::env(POWER_TSV) : ""}]
set power [dict create]
if {$power_file ne ""} {
  set file [open $power_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set power $name [list $cell $total $leakage]
  }
  close $file
}

# CLASSIFICATION
set unknown {}
set unpowered 0
set stale 0
dict for {name entry} $final {
  lassign $entry master type area serves
  set stage [dict get $first $name]
  if {$type eq "BLOCK"} {
    set origin "SRAM macros"
  } elseif {$stage eq $synth_stage} {
    set origin "synthesized cells"
  } else {
    set origin [origin_of $stage $name $master $serves]
  }
  if {$origin eq ""} {
    lappend unknown "$name ($master, first in $stage)"
    continue
  }
  dict incr count $origin
  dict set stages_of $origin $stage 1
  set sum_area($origin) [expr {[info exists sum_area($origin)] ? $sum_area($origin) + $area : $area}]
  if {$power_file ne ""} {
    if {![dict exists $power $name]} {
      incr unpowered
      continue
    }
    lassign [dict get $power $name] cell total leakage
    if {$cell ne $master} {
      incr stale
    }
    set sum_power($origin) [expr {[info exists sum_power($origin)] ? $sum_power($origin) + $total : $total}]
    set sum_leakage($origin) [expr {[info exists sum_leakage($origin)] ? $sum_leakage($origin) + $leakage : $leakage}]
  }
}

# TABLE
set order [concat {"synthesized cells"} [lmap rule $rules {lindex $rule 0}] {"SRAM macros"}]
puts [format "%-40s %-24s %8s %10s %10s %10s" origin "first stage" cells "area um2" "power uW" "leak uW"]
set total_cells 0
set total_area 0.0
set total_power 0.0
set total_leakage 0.0
foreach origin $order {
  if {![dict exists $count $origin]} {
    puts [format "%-40s %-24s %8d %10.1f %10s %10s" $origin - 0 0.0 - -]
    continue
  }
  set cells [dict get $count $origin]
  set short [lmap stage [lsort [dict keys [dict get $stages_of $origin]]] {regsub {^([0-9_]+)_.*$} $stage {\1}}]
  set power_text -
  set leakage_text -
  if {$power_file ne "" && [info exists sum_power($origin)]} {
    set power_text [format %.1f [expr {$sum_power($origin) * 1e6}]]
    set leakage_text [format %.1f [expr {$sum_leakage($origin) * 1e6}]]
    set total_power [expr {$total_power + $sum_power($origin)}]
    set total_leakage [expr {$total_leakage + $sum_leakage($origin)}]
  }
  puts [format "%-40s %-24s %8d %10.1f %10s %10s" $origin [join $short " "] $cells $sum_area($origin) \
    $power_text $leakage_text]
  incr total_cells $cells
  set total_area [expr {$total_area + $sum_area($origin)}]
}
puts [format "%-40s %-24s %8d %10.1f %10s %10s" total "" $total_cells $total_area \
  [expr {$power_file eq "" ? "-" : [format %.1f [expr {$total_power * 1e6}]]}] \
  [expr {$power_file eq "" ? "-" : [format %.1f [expr {$total_leakage * 1e6}]]}]]
if {$power_file eq ""} {
  puts "power not read: no sign-off power table given (POWER_TSV)"
} else {
  puts "power: $power_file, SS, the sign-off workload"
}

puts ""
puts "synthesized standard cells $synth_cells: $synth_kept kept, [expr {$synth_cells - $synth_kept}] removed"
puts "  resized or changed in threshold: $resized (of them, flops counted against their scan twin)"
puts "  scan-swapped flops: $scan_swapped"
foreach stage [lrange $stages 1 end] {
  if {[dict exists $removed $stage]} {
    puts "  removed at $stage: [dict get $removed $stage]"
  }
}

# TOTALS
# Every final cell is counted once, and the synthesized cells are kept or
# removed. With the sign-off report, the synthesized and placed standard
# cells must match its counts, which leave out macros, taps, end caps and fill.
set final_standard 0
foreach origin [dict keys $count] {
  if {$origin ni {"SRAM macros" "tap and end cap cells" "fill"}} {
    incr final_standard [dict get $count $origin]
  }
}
puts "placed standard cells without taps, end caps and fill: $final_standard"
if {$total_cells + [llength $unknown] != [dict size $final]} {
  lappend failures "the table counts $total_cells of [dict size $final] final instances"
}
set report_file [expr {[info exists ::env(TOTALS)] ? $::env(TOTALS) : ""}]
if {$report_file ne ""} {
  set file [open $report_file]
  set text [read $file]
  close $file
  foreach {key mine} [list synth_cells $synth_cells placed_cells $final_standard] {
    if {![regexp "\"$key\":\\s*(\[0-9\]+)" $text -> theirs]} {
      lappend failures "$report_file has no $key"
    } elseif {$theirs != $mine} {
      lappend failures "$key is $mine here and $theirs in $report_file"
    } else {
      puts "$key $mine agrees with $report_file"
    }
  }
} else {
  puts "totals not compared: no sign-off report given (TOTALS)"
}
if {[llength $unknown] > 0} {
  lappend failures "[llength $unknown] cells of no known origin, such as [join [lrange $unknown 0 4] {, }]"
}
if {$unpowered > 0} {
  lappend failures "$unpowered cells are missing from the power table"
}
if {$stale > 0} {
  lappend failures "$stale cells have another master in the power table"
}

# PER-INSTANCE ORIGINS
if {[info exists ::env(ORIGIN_TSV)]} {
  set out [open $::env(ORIGIN_TSV) w]
  dict for {name entry} $final {
    lassign $entry master type area serves
    set stage [dict get $first $name]
    if {$type eq "BLOCK"} {
      set origin "SRAM macros"
    } elseif {$stage eq $synth_stage} {
      set origin "synthesized cells"
    } else {
      set origin [origin_of $stage $name $master $serves]
    }
    puts $out [join [list $name $master $stage $origin $serves] \t]
  }
  close $out
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS every cell has an origin and the totals agree"
