# Joliet-XP functional mode

source /opt/signoff/sdc.tcl

# Clocks
set clk_period 943
set axi_period 1886
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk is clk divided by two outside the block with rising edges aligned, so both are declared
# at their ports with no clock groups, and requests and responses between them are timed paths.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low so that scan muxes and clock-gate test enables pass the functional path.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging macro has a typical view only, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Outside drivers and loads
# The hand-off timing views leave the driver out, since a model written with it
# would count the outside buffer into every input arc.
if {![info exists ::sdc_no_input_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Mesh links
if {[info exists ::env(MESH_BUDGET_PS)]} {
  set mesh_budget $::env(MESH_BUDGET_PS)
} else {
  set mesh_budget 425
}
set mesh_in [get_ports -filter "direction == input" mesh_*]
set mesh_out [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$clk_edge -max $mesh_budget $mesh_in
set_input_delay {*}$clk_edge -min 0 $mesh_in
set_output_delay {*}$clk_edge -max $mesh_budget $mesh_out
set_output_delay {*}$clk_edge -min 0 $mesh_out

# Device ports
set device_in [get_ports -filter "direction == input" dev*]
set device_out [get_ports -filter "direction == output" dev*]
set_input_delay {*}$clk_edge -max 380 $device_in
set_input_delay {*}$clk_edge -min 0 $device_in
set_output_delay {*}$clk_edge -max 380 $device_out
set_output_delay {*}$clk_edge -min 0 $device_out

# Fill bus
set fill_in [get_ports -filter "direction == input" fill_*]
set fill_out [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$clk_edge -max 425 $fill_in
set_input_delay {*}$clk_edge -min 0 $fill_in
set_output_delay {*}$clk_edge -max 425 $fill_out
set_output_delay {*}$clk_edge -min 0 $fill_out

# Configuration port on axi_clk
set config_in [get_ports -filter "direction == input" cfg_*]
set config_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$axi_edge -max 755 $config_in
set_input_delay {*}$axi_edge -min 0 $config_in
set_output_delay {*}$axi_edge -max 755 $config_out
set_output_delay {*}$axi_edge -min 0 $config_out

# Scan pins, 40% of clk
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# Reset pins, 40% of their clock
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
set_input_delay {*}$axi_edge -max [expr {0.4 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_edge -min 0 [get_ports axi_rst_n]

# The reset pins are asynchronous and reach only the first stage of their synchronizers,
# so bound them to one axi_clk period, not a clock edge.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# A synchronizer's first stage needs no hold margin on its asynchronous input.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
