source flow/common.tcl
source flow/corners.tcl
load_corner_stage 7_cts

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }

set reports $stage_dir/reports
file mkdir $reports
file delete $reports/global_route_congestion.rpt
global_route -congestion_report_file $reports/global_route_congestion.rpt -allow_congestion -verbose

# repair on the routed estimates, then route the touched nets again
estimate_parasitics -global_routing
read_constraints 1
report_corners routed
global_route -start_incremental
file delete $reports/global_route_congestion.rpt
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
buffer_top_ports $port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# detailed routing starts only from a global route without overflow; the incremental update
# can leave a gcell or two at the slices' clock pins, which a whole new route clears
set overflow [router_violations $reports/global_route_congestion.rpt]
if {$overflow} {
    file delete $reports/global_route_congestion.rpt
    global_route -congestion_report_file $reports/global_route_congestion.rpt -allow_congestion
    set overflow [router_violations $reports/global_route_congestion.rpt]
}
if {$overflow} {
    write_def $stage_dir/8_global_route_overflow.def
    error "global route leaves $overflow congested gcells, listed in $reports/global_route_congestion.rpt"
}

estimate_parasitics -global_routing
report_corners repaired
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -scene ss > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 -scene ff > $reports/route_hold.rpt
report_design_area
write_guides $stage_dir/8_global_route.guide
save_stage 8_global_route
