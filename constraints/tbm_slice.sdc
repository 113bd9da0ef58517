# uncertainty and derates
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so they carry twice the derate of the cells
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# frame interface, from the feed register in the band
set_input_delay {*}$clk_edge -max 300 [get_ports {frame_valid frame_data[*]}]
set_input_delay {*}$clk_edge -min 30 [get_ports {frame_valid frame_data[*]}]
set_output_delay {*}$clk_edge -max 475 [get_ports frame_credit]
set_output_delay {*}$clk_edge -min 0 [get_ports frame_credit]

# record interface, to the record register in the band
set_output_delay {*}$clk_edge -max 300 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$clk_edge -max 300 [get_ports rec_ready]
set_input_delay {*}$clk_edge -min 30 [get_ports rec_ready]

# ring, from and to the neighbouring node
set_input_delay {*}$ring_edge -max 1200 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 30 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 1200 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains 0 to 2 on clk, chain 3 on ring_clk
set_input_delay {*}$clk_edge -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$clk_edge -min 30 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$clk_edge -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring_edge -max 1200 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_edge -min 30 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_edge -max 1200 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[3]}]

# resets and crossings
# rst_n and ring_rst_n clear the reset synchronizers asynchronously; a bound of one clk period
# keeps both stages of every synchronizer clearing together, and no hold check applies
set_max_delay 952.4 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous reset assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# every crossing between clk and ring_clk lands on a two-stage synchronizer or on a handshake
# register that is stable while its request is low, so only the skew between bits is bounded
set_max_delay 952.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 952.4 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the two clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
