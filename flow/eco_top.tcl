source flow/common.tcl
source flow/corners.tcl
load_corner_stage 9_detail_route
read_guides $stage_dir/8_global_route.guide

set_dont_use $::env(FLOW_DONT_USE)
unset_dont_use $hold_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set reports $stage_dir/reports

proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::stage_dir/10_eco.spef
    read_spef $::stage_dir/10_eco.spef
    read_constraints 1
}

extract_routed
report_corners routed

# the router can take a trunk net of the tree round a crowded stretch of the band, which once
# put one slice's clk pin 70 ps behind the others; the routed tree is evened out first, by the
# tool's own step that its settings file gives
even_routed_tree $clock_max_skew
extract_routed
report_corners tree

# repair on extracted wires; only the nets whose pins changed or moved are routed again
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
tighten_port_hold $port_hold_margin
repair_timing -hold -hold_margin $hold_margin
read_constraints 1
detailed_placement
global_route -end_incremental
file delete $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "router violations: [router_violations $reports/eco_drc.rpt]"

extract_routed
report_corners eco
save_stage 10_eco
