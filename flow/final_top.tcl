source flow/common.tcl
source flow/corners.tcl
load_corner_stage 10_eco

filler_placement $fill_cells
global_connect
check_placement -verbose

# no marker of the router may reach the hand-off
set reports $stage_dir/reports
file delete $reports/final_drc.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [router_violations $reports/final_drc.rpt]
if {$violations} { error "$violations router violations in the final layout" }

set final $stage_dir/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

# parasitics for the hand-off and the flat timing
extract_routed $final/$design.spef

report_corners final
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -scene ss > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 -scene ff > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -digits 1 > $reports/final_clock_skew.rpt

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set die [$block getDieArea]
set summary [open $reports/final_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner ss]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "hold_wns_ps %.1f" [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "die_area_um2 %.1f" [expr {[microns [$die dx]] * [microns [$die dy]]}]]
close $summary
