# Joliet-XP scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]

# Both clocks shift at the same rate with aligned edges, and chains of the two domains are timed together.
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging macro has a typical view only, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]
set port_budget [expr {0.4 * $shift_period}]

# Ports on clk
set core_in [get_ports -filter "direction == input" {mesh_* dev* fill_* scan_en scan_in* rst_n}]
set core_out [get_ports -filter "direction == output" {mesh_* dev* fill_* scan_out*}]
set_input_delay {*}$clk_edge -max $port_budget $core_in
set_input_delay {*}$clk_edge -min 0 $core_in
set_output_delay {*}$clk_edge -max $port_budget $core_out
set_output_delay {*}$clk_edge -min 0 $core_out

# Ports on axi_clk
set config_in [get_ports -filter "direction == input" {cfg_* axi_rst_n}]
set config_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$axi_edge -max $port_budget $config_in
set_input_delay {*}$axi_edge -min 0 $config_in
set_output_delay {*}$axi_edge -max $port_budget $config_out
set_output_delay {*}$axi_edge -min 0 $config_out

# The reset pins are asynchronous and reach only the first stage of their synchronizers,
# so bound them to one shift period, not a clock edge.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# A synchronizer's first stage needs no hold margin on its asynchronous input.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
