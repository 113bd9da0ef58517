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
# the timing views leave the driver out, because the view would count it into every arc and the
# top drives the slice's pins with its own cells
if {$sdc_mode ne "view"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# port budgets from the slice's eight contexts in the top (Port budgets in the floorplan section)
source views/tbm_slice_budgets.tcl

# frame interface, from the feed register in the band and back to the router's credit counter
set frame_inputs [get_ports {frame_valid frame_data[*]}]
set_input_delay {*}$clk_edge -max $slice_budget(frame_in_max) $frame_inputs
set_input_delay {*}$clk_edge -min $slice_budget(frame_in_min) $frame_inputs
set_output_delay {*}$clk_edge -max $slice_budget(credit_out_max) [get_ports frame_credit]
set_output_delay {*}$clk_edge -min $slice_budget(credit_out_min) [get_ports frame_credit]

# record interface, to and from the record register in the band
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_edge -max $slice_budget(rec_out_max) $record_outputs
set_output_delay {*}$clk_edge -min $slice_budget(rec_out_min) $record_outputs
set_input_delay {*}$clk_edge -max $slice_budget(rec_ready_in_max) [get_ports rec_ready]
set_input_delay {*}$clk_edge -min $slice_budget(rec_ready_in_min) [get_ports rec_ready]

# ring, from and to the neighbouring node
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max $slice_budget(ring_in_max) $ring_inputs
set_input_delay {*}$ring_edge -min $slice_budget(ring_in_min) $ring_inputs
set_output_delay {*}$ring_edge -max $slice_budget(ring_out_max) $ring_outputs
set_output_delay {*}$ring_edge -min $slice_budget(ring_out_min) $ring_outputs

# scan chains 0 to 2 on clk, chain 3 on ring_clk. Scan data moves only in shift mode, so the
# other modes give the scan ports the frame and record interfaces' shares.
if {$sdc_mode eq "shift"} {
    set scan_budget [list $slice_budget(scan_in_max) $slice_budget(scan_in_min) \
        $slice_budget(scan_out_max) $slice_budget(scan_out_min)]
} else {
    set scan_budget [list $slice_budget(frame_in_max) $slice_budget(scan_in_min) \
        $slice_budget(rec_out_max) $slice_budget(scan_out_min)]
}
lassign $scan_budget scan_in_max scan_in_min scan_out_max scan_out_min
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_edge -max $scan_in_max $clk_scan_inputs
set_input_delay {*}$clk_edge -min $scan_in_min $clk_scan_inputs
set_output_delay {*}$clk_edge -max $scan_out_max $clk_scan_outputs
set_output_delay {*}$clk_edge -min $scan_out_min $clk_scan_outputs
set_input_delay {*}$ring_edge -max $scan_in_max [get_ports {scan_in[3]}]
set_input_delay {*}$ring_edge -min $scan_in_min [get_ports {scan_in[3]}]
set_output_delay {*}$ring_edge -max $scan_out_max [get_ports {scan_out[3]}]
set_output_delay {*}$ring_edge -min $scan_out_min [get_ports {scan_out[3]}]

# resets and crossings
# rst_n and ring_rst_n clear the reset synchronizers asynchronously. The top bounds each reset to
# one clk period from its own pin, so that both stages of every synchronizer clear together, and
# the slice keeps what the top's reset wire leaves of that period. No hold check applies.
set_max_delay $slice_budget(reset_max_delay) -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous reset assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# every crossing between clk and ring_clk lands on a two-stage synchronizer or on a handshake
# register that is stable while its request is low, so only the skew between bits is bounded
set_max_delay 952.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 952.4 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the two clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
