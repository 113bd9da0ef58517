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
