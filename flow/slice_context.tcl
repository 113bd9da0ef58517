source flow/common.tcl

# both corners in one session: late figures at SS, early figures at FF
define_corners ss ff
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner ff $lib }
read_db $stage_dir/6_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

set slices [get_cells -filter "ref_name == tbm_slice" *]
set clk_inputs {frame_valid frame_data[*] rec_ready}
set clk_outputs {frame_credit rec_valid rec_data[*]}
set ring_outputs {ring_out_valid ring_out_data[*]}
# scan chain 3 runs on ring_clk, the others on clk
set scan_outputs {clk {scan_out[0] scan_out[1] scan_out[2]} ring_clk {scan_out[3]}}

# the slice abstract has no drivers, so each output net gets the buffer that the
# slice's port budget assumes, and the top's repair then buffers the rest of the wire
set port_driver $::env(CONTEXT_DRIVER)
foreach slice $slices {
    set name [get_full_name $slice]
    foreach port [concat $clk_outputs $ring_outputs] {
        foreach pin [get_pins $name/$port] {
            set net [get_nets -of_objects $pin]
            if {[llength $net]} {
                insert_buffer -buffer_cell $port_driver -net [get_full_name $net]
            }
        }
    }
}

# the top aims at a short path on each side of every slice pin, so that the figures
# below are what its own repair reaches
set aim $::env(CONTEXT_AIM)
set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
foreach slice $slices {
    set name [get_full_name $slice]
    foreach port $clk_inputs {
        set_output_delay [expr {$clk_period - $aim}] -clock clk [get_pins $name/$port]
    }
    foreach port $clk_outputs {
        set_input_delay [expr {$clk_period - $aim}] -clock clk [get_pins $name/$port]
    }
    foreach port $ring_outputs {
        set_input_delay [expr {$ring_period - $aim}] -clock ring_clk [get_pins $name/$port]
    }
}
repair_design
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement

# measure from the ideal edge: slice outputs start at 0, slice inputs end unconstrained
foreach slice $slices {
    set name [get_full_name $slice]
    foreach port $clk_inputs {
        set_output_delay 0 -clock clk [get_pins $name/$port]
    }
    foreach port $clk_outputs {
        set_input_delay 0 -clock clk [get_pins $name/$port]
    }
    foreach port $ring_outputs {
        set_input_delay 0 -clock ring_clk [get_pins $name/$port]
    }
    foreach {clock ports} $scan_outputs {
        set_input_delay 0 -clock $clock [get_pins [lmap port $ports { string cat $name/$port }]]
    }
}

set groups {
    frame       input  {frame_valid frame_data[*]}
    rec_ready   input  {rec_ready}
    ring_in     input  {ring_in_valid ring_in_data[*]}
    scan_in     input  {scan_in[*]}
    reset       input  {rst_n ring_rst_n}
    credit      output {frame_credit}
    rec         output {rec_valid rec_data[*]}
    ring_out    output {ring_out_valid ring_out_data[*]}
    scan_out    output {scan_out[*]}
}

proc worst {values direction} {
    set finite [lsearch -all -inline -not -regexp $values {INF|^$}]
    if {![llength $finite]} { return NA }
    if {$direction eq "max"} {
        return [format %.1f [tcl::mathfunc::max {*}$finite]]
    }
    format %.1f [tcl::mathfunc::min {*}$finite]
}

# inputs: latest and earliest arrival at the slice pin over both corners, from the ideal edge
# outputs: setup and hold slack from the pin over both corners, with the SDC's uncertainty
set table [open $::env(CONTEXT_OUT) w]
puts $table "slice\tgroup\tdirection\tlate_ps\tearly_ps"
foreach slice $slices {
    set name [get_full_name $slice]
    foreach {group direction ports} $groups {
        set late {}
        set early {}
        foreach port $ports {
            foreach pin [get_pins $name/$port] {
                if {$direction eq "input"} {
                    foreach edge {rise fall} {
                        lappend late [get_property $pin arrival_max_$edge]
                        lappend early [get_property $pin arrival_min_$edge]
                    }
                } else {
                    lappend late [get_property $pin slack_max]
                    lappend early [get_property $pin slack_min]
                }
            }
        }
        if {$direction eq "input"} {
            set late_ps [worst $late max]
        } else {
            set late_ps [worst $late min]
        }
        puts $table [join [list $name $group $direction $late_ps [worst $early min]] \t]
    }
}
close $table
