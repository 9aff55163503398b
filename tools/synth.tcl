set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT comes first and gives the units and the flops. RVT is read for the
# instantiated clock gates and the port driver of the constraints only.
set cell_libs {}
foreach vt {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef

# CELL CHOICE
# DFFHQx4 has no scan twin and the half-size cells crowd M1 pins. Latches and
# scan cells come in later by script, and the clock gates stay as instantiated.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG* DHL* DLL*}

# RTL
# SYNTH_TOP names another top, such as an ECO's patch module.
set top grazer
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
}
read_rtl -top $top {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names and stored polarity, so the scan swap, the
# crossing check and equivalence all pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
set SIGNOFF_MODE func_aged
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
# The reset synchronizers' bypass gates stay the instantiated OR cells, so
# that the raw reset pins end at a constant in functional mode.
set_dont_touch [get_cells -hierarchical *u_bypass_gate*]

# SYNTHESIS
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat $out_dir/$top.v
