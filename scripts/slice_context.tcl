set out $::env(CONTEXT_OUT)
set slice_cell $::env(CONTEXT_SLICE_CELL)

foreach lib $::env(CONTEXT_LIBS) { read_liberty $lib }
read_verilog $::env(CONTEXT_NETLIST)
link_design $::env(CONTEXT_TOP)
read_spef $::env(CONTEXT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CONTEXT_SDC)
set_propagated_clock [all_clocks]

set slices [get_cells -filter "ref_name == $slice_cell" *]
if {[llength $slices] != $::env(CONTEXT_SLICE_COUNT)} {
    error "expected $::env(CONTEXT_SLICE_COUNT) copies of $slice_cell, found [llength $slices]"
}

# the slice's pin that drives this input through buffers alone, or the first other driver
proc source_pin {pin} {
    global slice_cell
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { return - }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} { return - }
        set cell [get_cells -of_objects $drivers]
        if {[get_property $cell ref_name] eq $slice_cell} { return [get_full_name $drivers] }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { return [get_full_name $drivers] }
        set pin $inputs
    }
    error "no driver within 64 buffers of [get_full_name $pin]"
}

proc figure {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || [string match *INF* $value]} { return NA }
    return $value
}

# arrival and required times at the pin over both edges; NA where no constrained path passes
proc pin_times {pin} {
    set times {}
    foreach edge {rise fall} {
        set late [figure $pin arrival_max_$edge]
        set early [figure $pin arrival_min_$edge]
        set setup [figure $pin slack_max_$edge]
        set hold [figure $pin slack_min_$edge]
        lappend times $late $early \
            [expr {$late eq "NA" || $setup eq "NA" ? "NA" : $late + $setup}] \
            [expr {$early eq "NA" || $hold eq "NA" ? "NA" : $early - $hold}]
    }
    return $times
}

set table [open $out w]
foreach clock [all_clocks] { puts $table "#period [get_name $clock] [get_property $clock period]" }
puts $table [join {instance pin direction source late_rise early_rise required_late_rise required_early_rise \
    late_fall early_fall required_late_fall required_early_fall} \t]
foreach slice $slices {
    set name [get_full_name $slice]
    foreach pin [get_pins -of_objects $slice] {
        set port [get_property $pin lib_pin_name]
        if {$port in {VDD VSS}} continue
        set direction [get_property $pin direction]
        set source [expr {$direction eq "input" ? [source_pin $pin] : "-"}]
        puts $table [join [concat [list $name $port $direction $source] [pin_times $pin]] \t]
    }
}

close $table
puts "slice context: [llength $slices] copies written to $out"
