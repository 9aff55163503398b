set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $build/7_2_route.odb

# FILL
# Every gap in the rows gets a filler of the threshold of its neighbours.
# Decaps are left out because their M1
# can come too close to routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

set cell_layouts {}
foreach vt {L SL R} {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} $build/8_final.gds
