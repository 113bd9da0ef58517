source flow/common.tcl
source flow/corners.tcl
load_corner_stage 6_detail_place 0

set_dont_use $::env(FLOW_DONT_USE)
unset_dont_use $hold_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
# the platform prices clock wires at 51 ohm/um; the tree is routed on M5 and above, at 19
set_wire_rc -clock -layer $clock_wire_layer

# one tree per clock over the top's registers and the eight slices' clock pins; each slice
# pin counts with the insertion delay that the slice's timing view gives, so the top's
# registers line up with the slices' registers, not with the slices' pins; clock gates are
# copied near their registers, so that a gate is clocked late enough for an enable from a port
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -clone_clock_gates -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]

# the tree meets the slices' late insertion delay, which leaves their registers about 25 ps
# ahead of the top's; a delay cell in front of the leaf buffer that drives each slice's clk pin
# lines the two levels up, so that the mean arrival of the flat design and the top's own agree
# and the capture inputs keep their hold, while the wire into the pin stays as the tree built it
set block [ord::get_db_block]
foreach slice [get_cells -filter "ref_name == $slice_cell" *] {
    set name [get_full_name $slice]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
    set leaf [get_cells -of_objects $driver]
    set location [lmap value [[$block findInst [get_full_name $leaf]] getLocation] { microns $value }]
    set delay [insert_buffer -buffer_cell $slice_clock_delay_cell \
        -load_pins [get_pins -of_objects $leaf -filter "direction == input"] -location $location \
        -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay]
    set_dont_touch $delay
}

# port budgets follow the built tree
estimate_parasitics -placement
read_constraints 1

# scan_en holds its value by case analysis in func, so it is buffered explicitly
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_design_area
save_stage 7_cts
