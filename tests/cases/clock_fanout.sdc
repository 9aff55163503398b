# Constraints of the clock report's failing case (tests/cases/clock_fanout.py).
create_clock -name core_clk -period 909 [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
