# LAYOUT TOOL HOOKS
# The stage scripts in flow/ keep to OpenROAD's commands. Where a stage needs
# a step for which OpenROAD has no command, it calls one of these procedures,
# which hold the layout tool's own commands. Another layout tool is put in
# place by rewriting this file alone. Times are in ps, as in the constraints.

# Routing layers of nets (a range such as M6-M7), which global and detailed
# routing and the repairs keep to, apart from the ways into pins.
proc layout_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Evens out the built clock trees against slew and skew aims, without timing.
proc layout_balance_clocks {max_slew max_skew} {
  repair_clock_tree -max_slew $max_slew -max_skew $max_skew -no_timing
}

# Timing repair on the routed design: each round repairs, routes and extracts
# again with the given extraction rules. With keep_layers set, late long nets
# are not first routed again on faster layers, which would move the wires of
# other nets too (an ECO).
proc layout_repair_routed {hold_margin rules {keep_layers 0}} {
  set options {}
  if {$keep_layers} {
    lappend options -skip_layers
  }
  repair_routed_timing -hold_margin $hold_margin -extract_args "-ext_model_file $rules" {*}$options
}

# Opens, dead ends and loops in the routed wiring; returns their count.
proc layout_wiring_faults {} {
  return [check_wiring]
}

# The router's rule check of the routed design, written to a file; it routes
# nothing.
proc layout_route_check {file bottom top} {
  detailed_route -check_only -output_drc $file -bottom_routing_layer $bottom -top_routing_layer $top
}

# Detailed route that stops after the given wall time, and before the exact
# solver, with violations left,
# for a caller that mends them itself (an ECO with held nets).
proc layout_route_bounded {file bottom top seconds} {
  detailed_route -output_drc $file -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $seconds -quick
}

# GDS of the design with the cells' layouts merged. Cells whose names match
# allow_empty may have no layout.
proc layout_write_gds {file lyt cell_gds allow_empty} {
  write_gds -tech $lyt -cells $cell_gds -allow_empty $allow_empty $file
}

# Reads a layout from DEF, after its LEF files, into an emptied database and
# returns its block. A check that reads two layouts in turn calls it for each.
proc layout_read_def {def lefs} {
  ord::clear
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}
