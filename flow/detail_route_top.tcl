source flow/common.tcl
source flow/corners.tcl
load_corner_stage 8_global_route
read_guides $stage_dir/8_global_route.guide

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set reports $stage_dir/reports
file mkdir $reports

file delete $reports/detail_route_drc.rpt
detailed_route -output_drc $reports/detail_route_drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1
puts "router violations: [router_violations $reports/detail_route_drc.rpt]"
check_wiring

save_stage 9_detail_route
