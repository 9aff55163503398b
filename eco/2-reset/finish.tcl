set build $::env(ECO_BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $build/eco_3_repair.odb
source $::env(LAYOUT_HOOKS)

# FILL
# The gaps left around the new cells are filled as in the release's final
# stage.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $build/eco_final.odb
write_def $build/eco_final.def
write_verilog $build/eco_final.v

set cell_layouts {}
foreach vt {L SL R} {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
layout_write_gds $build/eco_final.gds $platform/KLayout/asap7.lyt $cell_layouts {fakeram.*}
