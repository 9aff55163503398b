set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# CORNERS
# Setup is closed at the slow corner and hold at both; the SRAMs have a
# typical view only, which serves both corners under its derate.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set files {}
  foreach vt {LVT SLVT RVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# CELL CHOICE
# The same cells as in synthesis, and the half-size cells stay barred because
# their pins crowd M1. RVT is kept for the clock gates of the netlist only.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG* DHL* DLL*}
