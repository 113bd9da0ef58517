source flow/common.tcl

# setup at SS, hold at SS and FF, in one session
define_corners ss ff
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FF) { read_liberty -corner ff $lib }
read_db $stage_dir/6_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
if {$::env(FLOW_TOOL_SETTINGS) ne ""} { source $::env(FLOW_TOOL_SETTINGS) }

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# every port that switches gets its own buffer, which sign-off asks for and which keeps the
# top's wire off the slice's own nets
buffer_ports -inputs -outputs

# the tree builder balances the macros' clock pins with the registers around them, so they
# stay on the tree (within 15 ps of the registers' mean arrival in the first run)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# a gated clock of a few registers can be left without a tree, so each gate that drives
# registers directly gets one buffer
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    set sinks [llength [$net getITerms]]
    if {$sinks > 1 && $sinks <= $small_clock_sinks + 1} {
        insert_buffer -buffer_cell [lindex $clock_buffers end] -net [$net getName]
    }
}

set_propagated_clock [all_clocks]

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports $port_buffer
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {ss ff} {
    puts [format "cts %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_clock_skew -digits 1
report_design_area
save_stage 7_cts
