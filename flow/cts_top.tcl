source flow/common.tcl
source flow/corners.tcl
load_corner_stage 6_detail_place 0

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
# the platform prices clock wires at 51 ohm/um; the tree is routed on M5 and above, at 19
set_wire_rc -clock -layer $clock_wire_layer

# one tree per clock over the top's registers and the eight slices' clock pins; each slice
# pin counts with the insertion delay that the slice's timing view gives, so the top's
# registers line up with the slices' registers, not with the slices' pins; clock gates are
# copied near their registers, so that a gate is clocked late enough for an enable from a port;
# the tree is built without looking at data paths, because when timing-driven it held the top's
# registers 30 to 35 ps behind the slices' registers, which flat timing read as hold misses at the
# rec_tready register inputs
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -clone_clock_gates -apply_ndr $clock_ndr -no_timing
foreach slice [get_cells -filter "ref_name == tbm_slice" *] {
    for {set i 0} {$i < $slice_clock_delay_count} {incr i} {
        insert_buffer -buffer_cell $slice_clock_delay_cell -load_pins [get_pins [get_full_name $slice]/clk] \
            -buffer_name slice_clock_delay -net_name slice_clock_delay
    }
}
set_propagated_clock [all_clocks]

# port budgets follow the built tree
estimate_parasitics -placement
read_constraints 1

# slew, capacitance and fanout, the nets of scan_en included
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
tighten_port_hold $port_hold_margin
repair_hold $hold_margin
read_constraints 1
buffer_top_ports $port_buffer
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_design_area
save_stage 7_cts
