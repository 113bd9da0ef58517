create_clock -name clk -period 952.4 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# the layout's repairs leave scan_en free, so that shift paths get hold repair and scan_en a buffer
# tree; sign-off holds it by case analysis in each mode
set sdc_mode flow
source constraints/tbm_slice.sdc

# scan_en switches between shift and capture only with the clocks slowed, and is held to the frame's share
set_input_delay {*}$clk_edge -max $slice_budget(frame_in_max) [get_ports scan_en]
set_input_delay {*}$clk_edge -min $slice_budget(frame_in_min) [get_ports scan_en]
