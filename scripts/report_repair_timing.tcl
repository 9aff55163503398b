# LIBRARIES, LAYOUT AND WIRES
# The libraries are those that the sign-off timing run of this mode and
# corner read, since its aged flop models differ from the kit's.
set file [open $::env(SIGNOFF_STA)]
set text [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  error "report_repair_timing: no library list in $::env(SIGNOFF_STA)"
}
foreach library $libraries {
  read_liberty [string trim $library \"]
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set out_dir $::env(OUT_DIR)
set tag $::env(MODE)_$::env(CORNER)
set summary [open $out_dir/$tag.txt w]
proc say {text} {
  puts $::summary $text
  flush $::summary
  puts $text
}
say [format "%s: setup WNS %.2f ps, hold WNS %.2f ps" $tag [worst_slack -max] [worst_slack -min]]

# REPAIR CELLS
# Slack through the output pin and delay of every added one-input cell.
set origins [dict create]
set file [open $::env(ORIGIN_TSV)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master stage origin serves
  if {[regexp {^(setup|hold|placement) repair} $origin]} {
    dict set origins $name [list $origin $stage]
  }
}
close $file

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return NA
  }
  return $value
}
proc worst_of {a b which} {
  if {$a eq "NA"} { return $b }
  if {$b eq "NA"} { return $a }
  return [expr {$which eq "max" ? max($a, $b) : min($a, $b)}]
}

set skip_cells [expr {[info exists ::env(SKIP_CELLS)] && $::env(SKIP_CELLS)}]
set cells_out [open [expr {$skip_cells ? "/dev/null" : "$out_dir/$tag.cells.tsv"}] w]
puts $cells_out "name\torigin\tstage\tcell\tslack_max\tslack_min\tdelay_max\tdelay_min\tdriver"
dict for {name entry} [expr {$skip_cells ? {} : $origins}] {
  lassign $entry origin stage
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$inst eq ""} {
    error "report_repair_timing: no instance $name"
  }
  set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    continue
  }
  set input [lindex $inputs 0]
  set output [lindex $outputs 0]
  set slack_max [pin_value $output slack_max]
  set slack_min [pin_value $output slack_min]
  set in_max [worst_of [pin_value $input arrival_max_rise] [pin_value $input arrival_max_fall] max]
  set out_max [worst_of [pin_value $output arrival_max_rise] [pin_value $output arrival_max_fall] max]
  set in_min [worst_of [pin_value $input arrival_min_rise] [pin_value $input arrival_min_fall] min]
  set out_min [worst_of [pin_value $output arrival_min_rise] [pin_value $output arrival_min_fall] min]
  set delay_max [expr {$in_max eq "NA" || $out_max eq "NA" ? "NA" : $out_max - $in_max}]
  set delay_min [expr {$in_min eq "NA" || $out_min eq "NA" ? "NA" : $out_min - $in_min}]
  set driver -
  set net [get_nets -quiet -of_objects $input]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_full_name [get_cells -of_objects $pin]]
    }
  }
  puts $cells_out [join [list $name $origin $stage [get_property $inst ref_name] $slack_max $slack_min \
    $delay_max $delay_min [string map {\\ {}} $driver]] \t]
}
close $cells_out

# SRAM MACROS
set macros {}
foreach inst [get_cells *] {
  if {[string match fakeram* [get_property $inst ref_name]]} {
    lappend macros $inst
  }
}
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set sum 0.0
foreach pin $register_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$sum / [llength $register_pins]}]
say [format "core_clk register clock pins %d, mean arrival %.2f ps" [llength $register_pins] $register_mean]

proc worst_path_slack {args} {
  set worst NA
  set count 0
  set negative 0.0
  foreach path_end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    incr count
    if {$worst eq "NA" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set negative [expr {$negative + $slack}]
    }
  }
  return [list $worst $count $negative]
}

proc macro_table {label} {
  global macros summary
  set read_worst NA
  set write_worst NA
  set hold_worst NA
  say "$label"
  say [format "  %-44s %8s %8s %9s %9s %9s" macro "clk ps" "lead ps" "read ps" "input ps" "hold ps"]
  foreach macro $macros {
    set clock_pin [get_pins [get_full_name $macro]/clk]
    set arrival [get_property $clock_pin arrival_max_rise]
    lassign [worst_path_slack -from $macro -path_delay max] read
    lassign [worst_path_slack -to $macro -path_delay max] input
    lassign [worst_path_slack -to $macro -path_delay min] hold
    say [format "  %-44s %8.2f %8.2f %9s %9s %9s" [string map {\\ {}} [get_full_name $macro]] $arrival \
      [expr {$::register_mean - $arrival}] $read $input $hold]
    foreach {variable value} [list read_worst $read write_worst $input hold_worst $hold] {
      if {$value ne "NA" && ([set $variable] eq "NA" || $value < [set $variable])} {
        set $variable $value
      }
    }
  }
  lassign [worst_path_slack -from $macros -path_delay max] read_all read_count read_tns
  lassign [worst_path_slack -to $macros -path_delay max] input_all input_count input_tns
  lassign [worst_path_slack -to $macros -path_delay min] hold_all hold_count hold_tns
  say [format "  read paths: %d endpoints, worst %s ps, TNS %.2f ps" $read_count $read_all $read_tns]
  say [format "  macro inputs, setup: %d endpoints, worst %s ps, TNS %.2f ps" $input_count $input_all $input_tns]
  say [format "  macro inputs, hold: %d endpoints, worst %s ps, TNS %.2f ps" $hold_count $hold_all $hold_tns]
  say [format "  design: setup WNS %.2f ps, hold WNS %.2f ps" [worst_slack -max] [worst_slack -min]]
}

macro_table "macros as built"

# WHAT-IF: MACROS CLOCKED AT THE REGISTERS' MEAN ARRIVAL
# Each macro clock buffer gets an instance derate that stretches its delay by
# the macro's lead, early and late apart, so that the macro's clock arrives
# with the registers' mean. The derate is set twice, the second time from
# the shift that the first one gave.
proc buffer_delay {buffer corner} {
  set input [get_pins [get_full_name $buffer]/A]
  set output [get_pins [get_full_name $buffer]/Y]
  return [expr {[get_property $output arrival_${corner}_rise] - [get_property $input arrival_${corner}_rise]}]
}
if {[info exists ::env(SHIFT)] && $::env(SHIFT)} {
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  set register_mean_early [expr {$sum / [llength $register_pins]}]
  foreach macro $macros {
    set clock_pin [get_pins [get_full_name $macro]/clk]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set buffer [get_cells -of_objects $driver]
    foreach {corner target derate_option} [list max $register_mean -late min $register_mean_early -early] {
      set derate [expr {$corner eq "max" ? 1.092 : 0.95}]
      set wanted [expr {$target - [get_property $clock_pin arrival_${corner}_rise]}]
      set delay [buffer_delay $buffer $corner]
      set factor [expr {$derate * ($delay + $wanted) / $delay}]
      for {set round 0} {$round < 2} {incr round} {
        set_timing_derate $derate_option -cell_delay -clock $factor $buffer
        set miss [expr {$target - [get_property $clock_pin arrival_${corner}_rise]}]
        set delay_now [buffer_delay $buffer $corner]
        set factor [expr {$factor * ($delay_now + $miss) / $delay_now}]
      }
    }
  }
  macro_table "macros clocked at the registers' mean arrival (what-if, derated macro clock buffers)"
}
close $summary
