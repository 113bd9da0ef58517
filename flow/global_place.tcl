source flow/common.tcl
load_stage 3_scan_swap

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_design_area
save_stage 4_global_place
