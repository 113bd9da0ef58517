# the top's later stages time setup at SS and hold at SS and FF in one session

define_corners ss ff

proc read_corner_libraries {} {
    foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
    foreach lib $::env(FLOW_LIBS_FF) { read_liberty -corner ff $lib }
}

# behind the tree the clocks are propagated and the port budgets count from the mean arrival,
# which the SDC sees only with clock_tree_built set before it is read; it is read again once
# wires are estimated or extracted, because the mean moves with them
proc read_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

# only for hold repair: the clk ports' min delays move by margin from the SDC's, against the
# same reference register, and read_constraints puts them back
proc tighten_port_hold {margin} {
    set edge [at_mean_arrival clk]
    set_input_delay {*}$edge -min [expr {-$margin}] [get_ports {cap0_valid cap0_frame[*] cap1_valid cap1_frame[*] rec_tready}]
    set_output_delay {*}$edge -min [expr {-$margin}] [get_ports {cap0_credit cap1_credit rec_tvalid rec_tdata[*] rec_tkeep[*]}]
}

proc load_corner_stage {name {tree_built 1}} {
    read_corner_libraries
    read_db $::stage_dir/$name.odb
    read_constraints $tree_built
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

# the router writes its report only where it finds something, so a missing report counts none
proc router_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# parasitics of the routed top from its DEF, by the extractor of the slice's flow and of sign-off;
# the router's own extraction read the capture inputs' long nets 15% lighter, and their paths
# 23 ps faster, than sign-off did
proc extract_routed {spef} {
    set def [file rootname $spef].def
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(FLOW_EXTRACT_CMD) flow/extract.tcl >& $spef.log
    read_spef $spef
    read_constraints 1
}

# the delay cells serve hold repair alone: with them free, setup and design repair took them for
# buffers, 1,653 in the top of commit 0bfc072, one of them 51 ps on rec_tready's path at SS
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# a port counts as buffered when its net holds one buffer, delay cell or inverter and nothing else
proc buffer_top_ports {buffer_cell} {
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[llength $iterms] == 1 && [regexp {^(BUF|HB|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_buffer
        } else {
            # an output's driver can feed logic as well, so the buffer drives the port alone
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer -net_name port_buffer
        }
        puts "port [$bterm getName] gets a buffer"
        incr added
    }
    return $added
}
