source flow/common.tcl
source flow/corners.tcl
load_corner_stage 9_detail_route
read_guides $stage_dir/8_global_route.guide

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set reports $stage_dir/reports


# hold cells on late input paths
# each hold cell on a path under the setup margin steps down one size while its endpoint keeps
# the hold margin, with the ports' minimum delays tightened by step_port_hold_margin; flat timing
# counts the capture inputs from a mean about 20 ps later than the top's own at SS, so paths
# under 30 ps of the top's own setup slack are taken
set eco_setup_margin 30
set hold_cell_steps {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
proc step_hold_cells_down {} {
    global eco_setup_margin hold_cell_steps hold_margin step_port_hold_margin
    set resized 0
    # endpoints and output pins first: the tightened delays rebuild the timing graph's paths
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} { lappend pins [get_full_name $pin] }
        }
        lappend candidates [list [get_full_name [get_property $path endpoint]] $pins]
    }
    tighten_port_hold $step_port_hold_margin
    foreach candidate $candidates {
        lassign $candidate endpoint pins
        set object [get_pins -quiet $endpoint]
        if {![llength $object]} { set object [get_ports $endpoint] }
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set cell [get_cells -of_objects $pin]
            set step [lsearch $hold_cell_steps [get_property $cell ref_name]]
            if {$step < 0 || $step == [llength $hold_cell_steps] - 1} continue
            if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} continue
            replace_cell $cell [lindex $hold_cell_steps [expr {$step + 1}]]
            if {[get_property $object slack_min] < $hold_margin} {
                replace_cell $cell [lindex $hold_cell_steps $step]
            } else {
                incr resized
            }
        }
    }
    read_constraints 1
    puts "hold cells one size down: $resized"
}

extract_routed $stage_dir/10_eco.spef
report_corners routed

# the router can take a trunk net of the tree round a crowded stretch of the band, which once
# put one slice's clk pin 70 ps behind the others; the routed tree is evened out first, by the
# tool's own step that its settings file gives
even_routed_tree $clock_max_skew
extract_routed $stage_dir/10_eco.spef
report_corners tree

# repair on extracted wires; only the nets whose pins changed or moved are routed again
global_route -start_incremental

# The tree's long wires to the outer rows came out slower on sign-off's extraction than in the
# router's own, which the step above evens the tree by: the outer rows' clk pins were 55 ps
# behind the inner rows' at SS on commit 4bf9f07, and flat skew read 122.6 ps. Each slice's
# delay buffers ahead of its clk pin gain or lose one buffer towards the pins' mean arrival
# at SS, so that the slices' mean and with it the port reference stay where they are.
proc even_slice_clock_pins {} {
    global slice_clock_delay_cell
    set slices [get_cells -filter "ref_name == tbm_slice" *]
    set arrivals [dict create]
    foreach slice $slices {
        dict set arrivals [get_full_name $slice] [get_property [get_pins [get_full_name $slice]/clk] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [llength $slices]}]
    foreach slice $slices {
        set name [get_full_name $slice]
        set pin [get_pins $name/clk]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins -of_objects $driver -filter "direction == input"] arrival_max_rise]}]
        set steps [expr {round(([dict get $arrivals $name] - $mean) / $delay)}]
        if {$steps > 0 && [string match slice_clock_delay* [get_full_name $driver]]} {
            remove_buffers $driver
            puts "[format {%s clk pin %+.1f ps from the mean: one delay buffer out} $name [expr {[dict get $arrivals $name] - $mean}]]"
        } elseif {$steps < 0} {
            insert_buffer -buffer_cell $slice_clock_delay_cell -load_pins $pin -buffer_name slice_clock_delay -net_name slice_clock_delay
            puts "[format {%s clk pin %+.1f ps from the mean: one delay buffer in} $name [expr {[dict get $arrivals $name] - $mean}]]"
        }
    }
}
even_slice_clock_pins
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
tighten_port_hold $port_hold_margin
repair_hold $hold_margin
read_constraints 1

# sign-off's extraction read two capture inputs 13 ps slower than this stage does (-3.4 ps at SS
# on commit 95f92b7), and repair keeps their hold cells
step_hold_cells_down
buffer_top_ports $port_buffer
detailed_placement
global_route -end_incremental
file delete $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "router violations: [router_violations $reports/eco_drc.rpt]"

extract_routed $stage_dir/10_eco.spef
report_corners eco

# the routed wires of the new hold cells come out faster than the repair estimated them, which
# left input port paths under the ports' tightened minimum delays and flat timing read as hold
# misses; a second round pads them again on the extracted wires
global_route -start_incremental
tighten_port_hold $port_hold_margin
repair_hold $hold_margin
read_constraints 1
# the second round's cells took a capture input from +5.9 to -1.4 ps at SS on commit ce4b304,
# so the hold cells step down again where hold allows
step_hold_cells_down
buffer_top_ports $port_buffer
detailed_placement
global_route -end_incremental
file delete $reports/eco2_drc.rpt
detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1
puts "router violations: [router_violations $reports/eco2_drc.rpt]"

extract_routed $stage_dir/10_eco.spef
report_corners eco_port_hold
save_stage 10_eco
