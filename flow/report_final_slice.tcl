source flow/common.tcl

define_corners ss ff
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FF) { read_liberty -corner ff $lib }
read_db $stage_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $stage_dir/final/$design.spef
read_spef -corner ff $stage_dir/final/$design.spef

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
