# uncertainty and derates
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so they carry twice the derate of the cells
set macro_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x28}]
if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# capture ports, west edge, from the adjacent processor array
set_input_delay {*}$clk_edge -max 380 [get_ports {cap0_valid cap0_frame[*] cap1_valid cap1_frame[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {cap0_valid cap0_frame[*] cap1_valid cap1_frame[*]}]
set_output_delay {*}$clk_edge -max 380 [get_ports {cap0_credit cap1_credit}]
set_output_delay {*}$clk_edge -min 0 [get_ports {cap0_credit cap1_credit}]

# record stream, east edge, to the trace memory controller
set_output_delay {*}$clk_edge -max 475 [get_ports {rec_tvalid rec_tdata[*] rec_tkeep[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {rec_tvalid rec_tdata[*] rec_tkeep[*]}]
set_input_delay {*}$clk_edge -max 475 [get_ports rec_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports rec_tready]

# ring, south edge, to and from the ring controller
set_input_delay {*}$ring_edge -max 1800 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 1800 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains: chain 4s+3 of each slice and chain 37 on ring_clk, the others on clk
set ring_chains {3 7 11 15 19 23 27 31 37}
set scan_inputs_clk {}
set scan_outputs_clk {}
set scan_inputs_ring {}
set scan_outputs_ring {}
for {set chain 0} {$chain < 38} {incr chain} {
    if {$chain in $ring_chains} {
        lappend scan_inputs_ring "scan_in\[$chain\]"
        lappend scan_outputs_ring "scan_out\[$chain\]"
    } else {
        lappend scan_inputs_clk "scan_in\[$chain\]"
        lappend scan_outputs_clk "scan_out\[$chain\]"
    }
}
set_input_delay {*}$clk_edge -max 380 [get_ports $scan_inputs_clk]
set_input_delay {*}$clk_edge -min 0 [get_ports $scan_inputs_clk]
set_output_delay {*}$clk_edge -max 380 [get_ports $scan_outputs_clk]
set_output_delay {*}$clk_edge -min 0 [get_ports $scan_outputs_clk]
set_input_delay {*}$ring_edge -max 1800 [get_ports $scan_inputs_ring]
set_input_delay {*}$ring_edge -min 0 [get_ports $scan_inputs_ring]
set_output_delay {*}$ring_edge -max 1800 [get_ports $scan_outputs_ring]
set_output_delay {*}$ring_edge -min 0 [get_ports $scan_outputs_ring]

# reserved record bits
# each slice ties rec_data[127:119] low, and its timing view carries no arc to those pins
set reserved_record_pins {}
foreach slice [get_cells -quiet -filter "ref_name == tbm_slice" *] {
    for {set bit 119} {$bit < 128} {incr bit} {
        lappend reserved_record_pins "[get_full_name $slice]/rec_data\[$bit\]"
    }
}
if {[llength $reserved_record_pins]} {
    # the constant reaches the record registers behind those pins, which are otherwise timed by nothing
    set_case_analysis 0 [get_pins $reserved_record_pins]
}

# resets and crossings
# rst_n and ring_rst_n clear the reset synchronizers of the top and of every slice asynchronously;
# a bound of one clk period keeps every synchronizer clearing together, and no hold check applies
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
