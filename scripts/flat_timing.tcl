set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set slice_cell $::env(FLAT_SLICE_CELL)
file mkdir $out
set stem $out/${mode}_$corner

foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)

# each level's own extraction; every slice copy reads the slice's file under its instance
read_spef $::env(FLAT_TOP_SPEF)
set copies [get_cells -filter "ref_name == $slice_cell" *]
if {[llength $copies] != $::env(FLAT_SLICE_COUNT)} {
    error "expected $::env(FLAT_SLICE_COUNT) slice copies, found [llength $copies]"
}
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# a driver without parasitics counts only where its net has loads; unused outputs (a half
# adder's CON, a memory's spare read bits) have no wire to extract
report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
set report [open $stem.annotation.rpt]
set missing {}
foreach line [split [read $report] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unannotated driver $name is neither a pin nor a port" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
close $report
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt

# clock arrival at every clk flip-flop and memory of both levels; clock gates are no sinks
set latency [open $stem.latency.tsv w]
set head "(clk ^) r "
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    with_output_to_variable text { report_arrival $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    puts $latency "[get_full_name $pin]\t$early\t$late"
}
close $latency

set summary [open $stem.summary w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "slice_copies [llength $copies]"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary "unannotated_loaded_drivers [llength $missing]"
foreach name [lrange $missing 0 19] { puts $summary "unannotated $name" }
close $summary
