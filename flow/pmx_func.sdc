# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# scan shift is off in functional mode, so the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# the vertex and face links come from the adjacent viewport-transform partition over a short wire, while
# the primitive link crosses the raster cluster to the rasterizer through a repeater and a long wire
set link_inputs [get_ports {vl_valid vl_write* vl_slot* vl_vertex* fl_valid fl_face*}]
set link_outputs [get_ports {vl_ready fl_ready}]
set primitive_inputs [get_ports {pr_credit*}]
set primitive_outputs [get_ports {pr_valid* pr_data*}]
set config_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set config_outputs [get_ports {cfg_ack cfg_rdata*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set reset_inputs [get_ports {rst_n rst_cfg_n}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk clk_cfg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $primitive_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $config_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_load 4 $link_outputs
set_load 12 $primitive_outputs
set_load 4 $config_outputs
set_load 4 $scan_outputs

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival clk_cfg]

set_input_delay {*}$core_clock -max 400 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 400 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

set_input_delay {*}$core_clock -max 450 $primitive_inputs
set_input_delay {*}$core_clock -min 0 $primitive_inputs
set_output_delay {*}$core_clock -max 450 $primitive_outputs
set_output_delay {*}$core_clock -min 0 $primitive_outputs

set_input_delay {*}$config_clock -max 2000 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set_output_delay {*}$config_clock -max 2000 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs

# chains 0 to 6 shift on clk and chain 7 on clk_cfg, so each chain's ports are timed on its clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set config_scan_input [get_ports {scan_in[7]}]
set config_scan_output [get_ports {scan_out[7]}]

set_input_delay {*}$core_clock -max 500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

set_input_delay {*}$config_clock -max 500 $config_scan_input
set_input_delay {*}$config_clock -min 0 $config_scan_input
set_output_delay {*}$config_clock -max 500 $config_scan_output
set_output_delay {*}$config_clock -min 0 $config_scan_output

# each reset pin gets a zero delay on its own clock, so that the paths to the synchronizers count as
# constrained, and the bound below replaces the clock's check
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]

# clock crossings
# clk and clk_cfg are asynchronous and every crossing passes a synchronizer, so the data is bounded to
# one core period and not checked for hold
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_cfg]
# same bound in the other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
# same in the other direction
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]

# asynchronous resets
# both resets are asynchronous at the pins and enter three-stage synchronizers, so only the wire to the
# first stage is bounded
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# the first synchronizer stage may go metastable, so hold is not checked
set_false_path -hold -from $reset_inputs
