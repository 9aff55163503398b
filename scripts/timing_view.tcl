set mode $::env(MODE)
set corner $::env(CORNER)
set signoff_run $::env(SIGNOFF_RUN)

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FAIL missing file $path"
    exit 1
  }
  return $path
}

# LIBRARIES OF THE CORNER
# Sign-off keeps its own copies of some Liberty files in the run folder (the
# clock gates' conditional arcs made plain), and a copy there is read in place
# of the kit's file, so that both time the same arcs.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
    if {![file exists $file]} {
      set file $file.gz
    }
    if {[file exists $signoff_run/liberty$file]} {
      set file $signoff_run/liberty$file
    }
    read_liberty [need_file $file]
  }
}
read_liberty [need_file $lib_dir/fakeram_256x128.lib]
read_liberty [need_file $lib_dir/fakeram7_256x32.lib]

# LAYOUT AND WIRES
read_db [need_file $::env(ODB)]
set spef [need_file $::env(SPEF)]
read_spef $spef

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC measures
# through the parasitics, and the SPEF is read again after the SDC so that
# its port loads are timed with them.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [need_file $::env(SDC)]
foreach sdc_clock [all_clocks] {
  set_propagated_clock $sdc_clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

