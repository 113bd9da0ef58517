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

# path groups by where a path starts and ends; clock gates count with the registers
set copy_names [lmap copy $copies { get_full_name $copy }]
set slice_ends {}
set top_ends {}
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]] {
    if {[lindex [split [get_full_name $cell] /] 0] in $copy_names} {
        lappend slice_ends $cell
    } else {
        lappend top_ends $cell
    }
}
set path_groups {slice slice_to_top top_to_slice slice_to_slice top input output}
group_path -name slice -from $slice_ends -to $slice_ends
group_path -name slice_to_top -from $slice_ends -to $top_ends
group_path -name top_to_slice -from $top_ends -to $slice_ends
# the ring runs from slice to slice with no register in the top
group_path -name slice_to_slice -from $slice_ends -through [get_pins [lmap copy $copy_names { string cat $copy /ring_out_* }]] -to $slice_ends
group_path -name top -from $top_ends -to $top_ends
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]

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
# each slice copy's mean over its own flip-flops of either clock, without memories, as its port budgets count it
set latency [open $stem.latency.tsv w]
set counts {}
set totals {}
foreach clock {clk ring_clk} {
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        with_output_to_variable text { report_arrival $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no rising $clock arrival at [get_full_name $pin]"
        }
        set name [get_full_name $pin]
        if {$clock eq "clk"} { puts $latency "$name\t$early\t$late" }
        set copy [lindex [split $name /] 0]
        if {$copy in $copy_names && ![get_property $cell is_macro]} {
            dict incr counts "$copy $clock"
            if {![dict exists $totals "$copy $clock"]} { dict set totals "$copy $clock" 0.0 }
            dict set totals "$copy $clock" [expr {[dict get $totals "$copy $clock"] + ($early + $late) / 2}]
        }
    }
}
close $latency

set means [open $stem.slice_clocks.tsv w]
puts $means "instance\tclock\tregisters\tmean_ps"
foreach copy [lsort $copy_names] {
    foreach clock {clk ring_clk} {
        if {![dict exists $counts "$copy $clock"]} { error "no $clock register in $copy" }
        set count [dict get $counts "$copy $clock"]
        puts $means [format "%s\t%s\t%d\t%.3f" $copy $clock $count [expr {[dict get $totals "$copy $clock"] / $count}]]
    }
}
close $means

# worst paths of each group
set groups_report [open $stem.groups.rpt w]
foreach {delay check} {max setup min hold} {
    foreach group $path_groups {
        with_output_to_variable text {
            report_checks -path_delay $delay -path_group $group -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
        }
        puts $groups_report "== $check $group"
        puts $groups_report $text
        with_output_to_variable text { report_checks -path_delay $delay -path_group $group -group_path_count 1 -format end -digits 1 }
        set slack NA
        foreach line [split $text \n] {
            if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} { set slack $value }
        }
        dict set group_slack $check $group $slack
    }
}
close $groups_report

set summary [open $stem.summary w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "slice_copies [llength $copies]"
# the port budgets count from each clock's mean arrival at the block's registers
foreach clock {clk ring_clk} {
    puts $summary [format "port_reference_ps.%s %.1f" $clock [mean_clock_arrival $clock]]
}
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
foreach check {setup hold} {
    foreach group $path_groups { puts $summary "${check}_ps.$group [dict get $group_slack $check $group]" }
}
puts $summary "unannotated_loaded_drivers [llength $missing]"
foreach name [lrange $missing 0 19] { puts $summary "unannotated $name" }
close $summary
