create_clock -name clk -period 952.4 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# the layout's repairs from the clock tree on leave scan_en free, so that its nets are timed and
# buffered like any other net; under case analysis the router took their slew as met, while
# sign-off read 361 ps at the far loads of one of them. Sign-off holds scan_en in each mode.
# The chains stay out of the functional period, as in the func mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

source constraints/tbm_top.sdc

# scan_en switches between shift and capture only while the clocks run at the shift period, so
# its late edge needs no share of the functional period
set_input_delay {*}$clk_edge -max 0 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
