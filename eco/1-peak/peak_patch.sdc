# PATCH CLOCK
create_clock -name core_clk -period 909 [get_ports clk]

# PATCH INPUTS
# The release D of the answer register arrives about 40 ps before the
# register's setup time at SS, so it gets one fast gate. The registers that
# the patch reads have over 150 ps of slack in the release layout.
set_input_delay 150 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk base_*}]]
set_input_delay 860 -clock core_clk [get_ports base_*]
set_output_delay 0 -clock core_clk [all_outputs]
