yosys -import
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(SCAN_SIM_DIR)

# FUNCTIONS FROM LIBERTY
set clock_gates {}
foreach vt {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
  }
  set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty -ignore_miss_func $seq_lib
  set file [open $seq_lib]
  lappend clock_gates {*}[regexp -all -inline {cell \((ICG\w+)\)} [read $file]]
  close $file
}
write_verilog -noattr $out_dir/liberty_cells.v

set file [open $out_dir/liberty_cells.v]
set text [read $file]
close $file

# CLOCK GATES
# Liberty gives the integrated clock gates no function, so the reader leaves
# them out. The latch is open while CLK is low and holds ENA or SE.
foreach {match cell} $clock_gates {
  append text "
module $cell (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"
}

# PHYSICAL CELLS
set file [open $out_dir/physical.list]
foreach cell [split [string trim [read $file]]] {
  append text "\nmodule $cell ();\nendmodule\n"
}
close $file

set file [open $out_dir/cells.v w]
puts $file $text
close $file
puts "scan_cells: [expr {[llength $clock_gates] / 2}] clock gate models added"
