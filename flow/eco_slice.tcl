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

# cells and nets as they stand, so that the nets of every cell that a repair adds, resizes or
# moves can lose their wires and be routed again
proc layout_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }
    return [list $places $nets]
}

proc route_changed {snapshot drc_report} {
    global routing_layers
    lassign $snapshot places nets_before
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {![dict exists $places $name] || [dict get $places $name] ne $place} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
            }
        }
    }
    set changed 0
    foreach net [$block getNets] {
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
        if {[dict exists $touched $name] || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr changed
        }
    }
    puts "eco: $changed nets routed again"
    global_route -end_incremental
    lassign [split $routing_layers -] bottom_layer top_layer
    file delete $drc_report
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 1
}

# registers, clock gates, memories and the tree's buffers stay where they are in every round, so
# that no clock net is routed again: a round that let them move left 75.7 ps of clock slew at TT
# and 4.4 ps of hold missed at FF on engine 0's entry flops
proc clocked_insts {} {
    set clocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(S?DFF|SDF|ICG|DHL|fake)} $master] || [string match clk* [$inst getName]]
                || [[$inst getMaster] isBlock]} {
            lappend clocked $inst
        }
    }
    return $clocked
}

# the repairs of a round leave the clocked cells as they are
proc repair_round {} {
    global eco_slew_margin eco_setup_margin eco_setup_moves
    set clocked [clocked_insts]
    foreach inst $clocked { $inst setDoNotTouch 1 }
    repair_design -slew_margin $eco_slew_margin
    if {[worst_slack -max -corner ss] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
    }
    foreach inst $clocked { $inst setDoNotTouch 0 }
}

proc legalize {} {
    set locked {}
    foreach inst [clocked_insts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc report_eco {label} {
    foreach corner {ss ff} {
        puts [format "eco %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# detailed routing left the W-done port's long nets up to 70 ps behind their globally routed
# estimate, so setup is repaired on the extracted wires, in rounds on the wires that the one
# before routed. The repair only sizes cells and swaps pins and thresholds: a round that also
# moved cells and buffered read +0.2 ps and came out at -31.7 ps once its nets were routed.
set eco_setup_margin 10.0
set eco_setup_moves {size swap vt_swap}
set eco_setup_rounds 4
# the same nets broke the slew limit once routed (562 ps at SS on commit 4e325be), so each round
# repairs slew and capacitance first
set eco_slew_margin 10
proc slew_violations {} {
    set report [file join $::stage_dir reports eco_slew.rpt]
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set count [regexp -all -line {VIOLATED} [read $file]]
    close $file
    return $count
}
puts "eco before: [slew_violations] slew and capacitance violations"
set snapshot [layout_snapshot]
global_route -start_incremental
repair_round
legalize
report_eco setup

set hold_margin 10.0
set buffer_delay_ff 10.0
set buffer_delay_ss 30.0
set hold_buffer BUFx2_ASAP7_75t_R

proc pad_hold {} {
    global hold_margin buffer_delay_ff buffer_delay_ss hold_buffer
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
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
            $inst setPlacementStatus LOCKED
        }
    }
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
}

pad_hold
route_changed $snapshot $stage_dir/reports/eco_drc.rpt

# further rounds on the wires of the one before, extracted as make extracts them; a round
# repairs slew, setup and hold again while any of them is missed
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    write_def $stage_dir/10_eco_round.def
    exec env EXTRACT_DEF=$stage_dir/10_eco_round.def EXTRACT_SPEF=$stage_dir/10_eco_round.spef \
        {*}$::env(FLOW_EXTRACT_CMD) flow/extract.tcl >& $stage_dir/10_eco_round.spef.log
    read_spef -corner ss $stage_dir/10_eco_round.spef
    read_spef -corner ff $stage_dir/10_eco_round.spef
    report_eco "routed $round"
    set violations [slew_violations]
    puts "eco routed $round: $violations slew and capacitance violations"
    set met [expr {[worst_slack -max -corner ss] >= 0 && [worst_slack -min -corner ss] >= 0 \
        && [worst_slack -min -corner ff] >= 0 && $violations == 0}]
    if {$round == $eco_setup_rounds || $met} break
    set snapshot [layout_snapshot]
    global_route -start_incremental
    repair_round
    legalize
    report_eco "repaired $round"
    pad_hold
    route_changed $snapshot $stage_dir/reports/eco_drc.rpt
}
check_antennas -report_file $stage_dir/reports/eco_antenna.rpt
save_stage 10_eco
