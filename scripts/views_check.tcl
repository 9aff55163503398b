set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set result $::env(RESULT)
if {$corner ni {slow fast} || $mode ni {func_aged func_fresh}} {
  error "views_check: unknown corner '$corner' or mode '$mode'"
}

# LIBRARIES
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# WRAPPER AROUND THE MODEL OR THE NETLIST
# The model stands for the block, or the block's routed netlist is read with
# its parasitics, written out for the wrapper (flat timing).
if {[info exists ::env(MODEL)]} {
  set view model
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design grazer_wrapper
} else {
  set view flat
  read_verilog $::env(NETLIST)
  read_verilog $::env(WRAPPER)
  link_design -hier grazer_wrapper
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_input_delay -clock core_clk 0 [get_ports seed]

# DERATES
# The block's own derates of the mode on every cell and net of the wrapper
# and, in the flat view, of the block. The model's delay arcs carry no
# derate, so its instance gets the early derate and the late data derate of
# the mode, as the integration notes (Timing models) ask of the top level. Its
# check arcs carry the block's derates and aging already and get none.
set aged [expr {$mode eq "func_aged"}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$aged} {
  set_timing_derate -late -cell_delay -data 1.1235
  set_timing_derate -late -cell_delay -clock 1.092
}
if {$view eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay [expr {$aged ? 1.177 : 1.10}] $sram_cells
} else {
  set block [get_cells u_grazer]
  set_timing_derate -early -cell_delay 0.95 $block
  set_timing_derate -late -cell_delay [expr {$aged ? 1.1235 : 1.05}] $block
}

# TEST CONTROLS
# Functional mode, as in the block's own constraints.
set_case_analysis 0 [get_pins {u_grazer/scan_en u_grazer/test_mode}]

# PORT PATHS
# The worst late and early slack of the path from each launch flop and to
# each capture flop, one line each.
set file [open $result w]
puts $file "# view $view corner $tag mode $mode"
puts $file "# pin direction clock side slack_ps"
foreach flop [get_cells {launch_* capture_*}] {
  set name [get_full_name $flop]
  set direction [expr {[string match launch_* $name] ? "input" : "output"}]
  if {$direction eq "input"} {
    set pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/QN]] -filter "direction == input"]
    set query [list -from [get_pins $name/CLK]]
  } else {
    set pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/D]] -filter "direction == output"]
    set query [list -to [get_pins $name/D]]
  }
  set clock [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
  foreach side {max min} {
    set paths [find_timing_paths {*}$query -path_delay $side]
    set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $file "[get_full_name $pin] $direction $clock $side $slack"
  }
}
close $file
puts "views_check: $view view at $tag $mode written to $result"
