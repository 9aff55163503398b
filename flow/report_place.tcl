set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/5_3_place.odb
source $flow_dir/libraries.tcl
set ::SIGNOFF_MODE $::env(REPORT_MODE)
read_sdc $flow_dir/grazer.sdc
source $flow_dir/wires.tcl
estimate_parasitics -placement

# SUMMARY
puts "mode $::SIGNOFF_MODE, placement parasitics, ideal clocks"
foreach corner {slow fast} {
  puts [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# ENDPOINTS WITHIN 50 PS BY UNIT
# The unit is the first level of an endpoint's name, with generate indexes
# dropped, so the lanes and banks each count as one unit.
set count {}
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50 -corner slow] {
  set name [get_full_name [$path_end pin]]
  set unit [regsub -all {\[[0-9]+\]} [lindex [split [string map {\\ {}} $name] ./] 0] {}]
  if {[string match g_* $unit]} {
    set unit [regsub -all {\[[0-9]+\]} [join [lrange [split [string map {\\ {}} $name] .] 0 1] .] {}]
  }
  set slack [get_property $path_end slack]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
puts [format "%-24s %8s %10s" unit endpoints "worst ps"]
foreach unit [lsort [dict keys $count]] {
  puts [format "%-24s %8d %10.1f" $unit [dict get $count $unit] [dict get $worst $unit]]
}

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3
