source flow/common.tcl
read_libraries
read_db $stage_dir/8_global_route.odb
if {$::env(FLOW_TOOL_SETTINGS) ne ""} { source $::env(FLOW_TOOL_SETTINGS) }

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set reports $stage_dir/reports
file mkdir $reports
lassign [split $routing_layers -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

check_antennas -report_file $reports/antenna.rpt
save_stage 9_detail_route

