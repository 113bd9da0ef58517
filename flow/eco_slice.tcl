source flow/common.tcl

define_corners ss ff
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FF) { read_liberty -corner ff $lib }
read_db $stage_dir/9_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$::env(FLOW_TOOL_SETTINGS) ne ""} { source $::env(FLOW_TOOL_SETTINGS) }
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

# extracted, the routed slice missed hold by up to 29 ps at FF where the estimates had met it,
# because the clock wires to the context stores came out longer than estimated. The repair
# tools re-estimate the wires they time, so the delay cells are counted here from the
# extracted slack instead.
read_spef -corner ss $stage_dir/9_detail_route.spef
read_spef -corner ff $stage_dir/9_detail_route.spef
foreach corner {ss ff} {
    puts [format "eco before %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

set hold_margin 10.0
set buffer_delay_ff 10.0
set buffer_delay_ss 30.0
set hold_buffer BUFx2_ASAP7_75t_R
set worst [dict create]
foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
    }
}

# new cells only may move, so that few routed nets change
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}

global_route -start_incremental
set added 0
dict for {pin slack} $worst {
    # an output port's hold cells go on the net that drives it
    set object [get_pins -quiet $pin]
    set port [expr {![llength $object]}]
    if {$port} { set object [get_ports $pin] }
    set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay_ff))}]
    set setup [get_property $object slack_max]
    if {$setup ne "INF" && $setup - $count * $buffer_delay_ss < 0} {
        set count [expr {max(0, int(floor($setup / $buffer_delay_ss)))}]
        puts "eco: $pin gets $count delay cells, limited by setup slack $setup"
    }
    for {set i 0} {$i < $count} {incr i} {
        if {$port} {
            insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $object] -buffer_name eco_hold -net_name eco_hold
        } else {
            insert_buffer -buffer_cell $hold_buffer -load_pins $object -buffer_name eco_hold -net_name eco_hold
        }
        incr added
    }
}
puts "eco: [dict size $worst] hold endpoints, $added delay cells"
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }

# nets whose pins changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
}
puts "eco: $changed nets routed again"
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $stage_dir/reports/eco_antenna.rpt
save_stage 10_eco
