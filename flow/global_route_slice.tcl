source flow/common.tcl

define_corners ss ff
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FF) { read_liberty -corner ff $lib }
read_db $stage_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$::env(FLOW_TOOL_SETTINGS) ne ""} { source $::env(FLOW_TOOL_SETTINGS) }

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set reports $stage_dir/reports
file mkdir $reports

# no overflow is allowed: the router stops on it, and the congestion report shows where
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "global route %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# repair against the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports $port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt

# ASAP7 has no antenna rules; the check still runs, so that a new rule would show
repair_antennas
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "global route repaired %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner ss > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner ff > $reports/grt_hold_ff.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner ss > $reports/grt_hold_ss.rpt
report_design_area
save_stage 8_global_route
