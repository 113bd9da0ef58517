source flow/common.tcl

define_corners ss ff
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FF) { read_liberty -corner ff $lib }
read_db $stage_dir/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose

# the layout is written before extraction, which drops the router's patches
set final $stage_dir/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef

set reports $stage_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/final_hold_ff.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ss > $reports/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt

set summary [open $reports/final_summary.rpt w]
foreach corner {ss ff} {
    puts $summary [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary
report_design_area
