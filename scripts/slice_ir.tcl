set work $::env(IR_WORK)
set supply $::env(IR_SUPPLY)
set_thread_count $::env(IR_THREADS)

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

proc read_table {path} {
    if {![file isfile $path]} { fail "$path is missing" }
    set file [open $path]
    set rows [lmap line [split [string trimright [read $file] \n] \n] { split $line \t }]
    close $file
    return $rows
}

# views and layout at TT
foreach path [concat $::env(IR_LEFS) $::env(IR_LIBS) $::env(IR_DEF) $::env(IR_SPEF) $::env(IR_SDC)] {
    if {![file isfile $path]} { fail "$path is missing" }
}
foreach lef $::env(IR_LEFS) { read_lef $lef }
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# switching activity
foreach row [read_table $::env(IR_ACTIVITY)] {
    lassign $row kind name rate duty
    set activity($kind,$name) [list $rate $duty]
}
set names [array size activity]

# the activity counts transitions per second, the commands below per picosecond
set_cmd_units -time ps
set pins 0
set bare {}
foreach pin [get_pins -hierarchical *] {
    set key pin,[string map {\\ {}} [get_full_name $pin]]
    if {![info exists activity($key)]} {
        lappend bare [get_full_name $pin]
        continue
    }
    lassign $activity($key) rate duty
    lappend pin_groups([list [expr {$rate * 1e-12}] $duty]) $pin
    unset activity($key)
    incr pins
}
foreach {values group} [array get pin_groups] {
    lassign $values density duty
    set_power_activity -pins $group -density $density -duty $duty
}

# a clock port takes its clock's activity, and an output port its driver's
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [get_full_name $source] [get_property $clock period]
    }
}
set ports 0
set clock_ports 0
set output_ports 0
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    set key port,$name
    if {![info exists activity($key)]} {
        if {[get_property $port direction] eq "input"} { lappend bare $name }
        continue
    }
    lassign $activity($key) rate duty
    unset activity($key)
    if {[get_property $port direction] ne "input"} {
        incr output_ports
    } elseif {[dict exists $clock_sources $name]} {
        set period [dict get $clock_sources $name]
        if {abs($rate * $period * 1e-12 / 2 - 1) > 0.01} {
            fail "$name toggles at $rate/s in the activity, against a period of $period ps"
        }
        incr clock_ports
    } else {
        set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
        incr ports
    }
}
puts "activity: $pins pins and $ports input ports annotated, $clock_ports clock ports, $output_ports output ports"
report_activity_annotation
if {[array size activity]} {
    set missing [lsort [array names activity]]
    fail "[llength $missing] names of the activity are not in the design, first [lmap key [lrange $missing 0 4] { string range $key [string first , $key]+1 end }]"
}
if {[llength $bare]} {
    fail "[llength $bare] pins and input ports of the design have no activity, first [lrange $bare 0 4]"
}

# power, with the locked macro figures in place of Liberty's
report_power -digits 6 > $work/power.rpt
report_power -digits 6 -format json > $work/power.json
foreach row [read_table $::env(IR_MACRO_FIGURES)] {
    lassign $row master milliwatts
    set macro_mw($master) $milliwatts
}
set block [ord::get_db_block]
set macro_list [open $work/macros.tsv w]
set macro_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![info exists macro_mw($master)]} { fail "no macro power for $master ([$inst getName])" }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw($master) * 1e-3}]
    puts $macro_list "[$inst getName]\t$master"
}
close $macro_list
foreach master [array names macro_mw] {
    lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
report_power -instances $macro_cells -digits 6 -format json > $work/macro_power.json

# IR drop fed along the whole M6 pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $work/voltage_pins_$net.csv
}

# IR drop fed only where the top's M7 straps land
# the pins give way to the landing boxes, and the M6 straps stay as the net's wires
set dbu [$block getDbUnitsPerMicron]
foreach row [lrange [read_table $::env(IR_LANDINGS)] 1 end] {
    lassign $row net xlo ylo xhi yhi
    lappend landings($net) [lmap value [list $xlo $ylo $xhi $yhi] { expr {round($value * $dbu)} }]
}
set layer [[$block getTech] findLayer M6]
foreach net_name {VDD VSS} {
    if {![info exists landings($net_name)]} { fail "no landing points for $net_name" }
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach landing $landings($net_name) {
        lassign $landing xlo ylo xhi yhi
        set covered 0
        foreach strap $straps {
            lassign $strap sxlo sylo sxhi syhi
            if {$xlo >= $sxlo && $ylo >= $sylo && $xhi <= $sxhi && $yhi <= $syhi} { set covered 1; break }
        }
        if {!$covered} { fail "$net_name landing $landing lies on no M6 strap of the net" }
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { fail "$net_name has [llength $bterms] pins" }
    foreach bpin [[lindex $bterms 0] getBPins] { odb::dbBPin_destroy $bpin }
    foreach landing $landings($net_name) {
        set bpin [odb::dbBPin_create [lindex $bterms 0]]
        odb::dbBox_create $bpin $layer {*}$landing
        $bpin setPlacementStatus FIRM
    }
    analyze_power_grid -net $net_name -voltage_file $work/voltage_landings_$net_name.csv
}

set summary [open $work/session.tsv w]
puts $summary "activity_names\t$names"
puts $summary "activity_pins\t$pins"
puts $summary "activity_ports\t$ports"
puts $summary "activity_clock_ports\t$clock_ports"
puts $summary "activity_outputs\t$output_ports"
foreach net_name {VDD VSS} {
    puts $summary "landings_$net_name\t[llength $landings($net_name)]"
}
close $summary
