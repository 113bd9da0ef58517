set design $::env(FLOW_DESIGN)
set stage_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
    foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
}

proc read_layouts {} {
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
}

proc load_stage {name} {
    read_libraries
    read_db $::stage_dir/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid {direction round}} {
    set steps [tcl::mathfunc::$direction [expr {double($value) / $grid}]]
    expr {$grid * $steps}
}

proc strap_options {settings} {
    set options {}
    dict for {key value} $settings { lappend options -$key $value }
    return $options
}

# timing repair can take out the only buffer behind a port, which sign-off asks for at every
# port that switches; such a port gets a new one
proc buffer_bare_ports {buffer_cell} {
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[llength $iterms] == 1} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} continue
        }
        insert_buffer -buffer_cell $buffer_cell -net [$net getName]
        puts "port [$bterm getName] gets a buffer"
        incr added
    }
    return $added
}
