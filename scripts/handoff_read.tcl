# each view is read on its own, so that one bad file does not hide the others
set failures 0

proc fail {kind path message} {
    puts "FAIL $kind $path: [lindex [split $message \n] 0]"
    incr ::failures
}

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

foreach lef $::env(READ_TECH_LEFS) { read_lef $lef }

# abstracts
if {[llength [env_list READ_LEFS]]} {
    foreach lef $::env(READ_LEFS) {
        set name [file rootname [file tail $lef]]
        if {[catch { read_lef $lef } message]} { fail lef $lef $message; continue }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { fail lef $lef "no macro $name"; continue }
        set scale [[ord::get_db_tech] getDbUnitsPerMicron]
        set supplies [llength [lsearch -all -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]]
        puts [format "read lef %s macro %s %.3f x %.3f um, %d pins, %d supply pins" $lef $name \
            [expr {double([$master getWidth]) / $scale}] [expr {double([$master getHeight]) / $scale}] \
            [llength [$master getMTerms]] $supplies]
    }
}

# timing views, one library a file
if {![info exists ::env(READ_TOP)]} {
    foreach lib [env_list READ_LIBS] {
        set name [file rootname [file tail $lib]]
        set cell [regsub {_(ss|tt|ff)$} $name {}]
        if {[catch { read_liberty $lib } message]} { fail liberty $lib $message; continue }
        set found [get_lib_cells -quiet $name/$cell]
        if {![llength $found]} { fail liberty $lib "no cell $cell in library $name"; continue }
        set pins [get_lib_pins -quiet $name/$cell/*]
        puts [format "read liberty %s library %s cell %s, %d pins" $lib $name $cell [llength $pins]]
    }
}

# netlist and parasitics, linked against the kit's views and the slice's timing view
if {[info exists ::env(READ_TOP)]} {
    set top $::env(READ_TOP)
    foreach lib $::env(READ_LIBS) { read_liberty $lib }
    if {[catch { read_verilog $::env(READ_NETLIST); link_design $top } message]} {
        fail netlist $::env(READ_NETLIST) $message
    } else {
        puts [format "read netlist %s top %s, %d instances" $::env(READ_NETLIST) $top [llength [get_cells *]]]
        if {[catch { read_spef $::env(READ_SPEF) } message]} {
            fail spef $::env(READ_SPEF) $message
        } else {
            with_output_to_variable annotation { report_parasitic_annotation }
            puts "read spef $::env(READ_SPEF) top $top, [string map {\n { }} [string trim $annotation]]"
        }
    }
}

if {$failures} { error "$failures views could not be read" }
