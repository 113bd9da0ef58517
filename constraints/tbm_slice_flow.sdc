create_clock -name clk -period 952.4 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# the layout's repairs leave scan_en free, so that shift paths get hold repair and scan_en a buffer
# tree; sign-off holds it by case analysis in each mode
set sdc_mode flow
source constraints/tbm_slice.sdc

# scan_en switches between shift and capture only while the clocks run at the shift period, so
# its late edge needs no share of the functional period, and its early edge is the frame's
set_input_delay {*}$clk_edge -max 0 [get_ports scan_en]
set_input_delay {*}$clk_edge -min $slice_budget(frame_in_min) [get_ports scan_en]
