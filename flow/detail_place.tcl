source flow/common.tcl
load_stage 5_scan_stitch

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# slew, capacitance and fanout first (scan_en reaches every scan flop), then setup
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
save_stage 6_detail_place
