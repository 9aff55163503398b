set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set result $::env(RESULT)

# LAYOUT AND PARASITICS
# The layout tool reads its own database, and OpenROAD the DEF.
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
               fakeram_256x128 fakeram7_256x32} {
    read_lef $platform/lef/$lef.lef
  }
  read_def $::env(DEF)
}

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_spef $::env(SPEF)

# CONSTRAINTS
# The block's own constraints take the mode, the written ones the age and
# the corner.
set ::SIGNOFF_MODE $mode
set ::grazer_age [lindex [split $mode _] 1]
set ::grazer_corner $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set budgets [expr {[info commands at_mean_arrival] ne ""}]
if {$::env(STANDALONE) && $budgets} {
  error "sdc_timing: the written constraints reached the sign-off command's sdc.tcl"
}

# WORST SLACK
# Over every path, over the paths from the inputs and over the paths to the
# outputs, each on its own, so that an error on one side cannot hide behind
# the other.
set file [open $result w]
puts $file "# corner $corner mode $mode sdc $::env(SDC)"
foreach {side check} {max setup min hold} {
  puts $file "slack $check all [format %.2f [worst_slack -$side]]"
  foreach {group query} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set worst {}
    foreach path [find_timing_paths {*}$query -path_delay $side] {
      lappend worst [get_property $path slack]
    }
    if {![llength $worst]} {
      error "sdc_timing: no $check path of the $group in $mode at $corner"
    }
    puts $file "slack $check $group [format %.2f [tcl::mathfunc::min {*}$worst]]"
  }
}

# CLOCK ARRIVALS
# With the block's own constraints, the arrival of each clock's rising edge at
# the register that the port budgets count from.
if {$budgets} {
  foreach clock {core_clk reg_clk} {
    # The constraints keep the words that they used, so the slow search for
    # the reference register is not repeated where they can be read.
    set name [dict get {core_clk core_ref reg_clk reg_ref} $clock]
    set words [expr {[info exists ::$name] ? [set ::$name] : [at_mean_arrival $clock]}]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
      error "sdc_timing: no reference register for $clock"
    }
    set pin [lindex $words $index+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $file "arrival $clock [format %.3f $early] [format %.3f $late] [get_full_name $pin]"
  }
}
close $file
puts "sdc_timing: $mode at $corner written to $result"
puts "sdc_timing: [expr {[info exists ::core_ref] ? "reference words read from the constraints" : "reference searched again"}]"
