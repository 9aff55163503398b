set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(SCAN_SIM_DIR)

# FUNCTIONS FROM LIBERTY
# Synthesis has written the models of the cells whose Liberty gives a function
# to liberty_cells.v before this script runs.
set file [open $out_dir/liberty_cells.v]
set text [read $file]
close $file

# CLOCK GATES
# Liberty gives the integrated clock gates no function, so they get no model
# from it. The latch is open while CLK is low and holds ENA or SE.
set clock_gates {}
foreach vt {LVT SLVT RVT} {
  set file [open $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  lappend clock_gates {*}[regexp -all -inline {cell \((ICG\w+)\)} [read $file]]
  close $file
}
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
