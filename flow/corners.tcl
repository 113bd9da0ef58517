# the top's later stages time setup at SS and hold at SS and FF in one session

define_corners ss ff

proc read_corner_libraries {} {
    foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
    foreach lib $::env(FLOW_LIBS_FF) { read_liberty -corner ff $lib }
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db $::stage_dir/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
        source $::env(FLOW_TOOL_SETTINGS)
    }
}

proc report_corners {label} {
    foreach corner {ss ff} {
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
