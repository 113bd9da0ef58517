foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# the technology LEF has no via resistance, so the platform's values go onto the cut layers
set tech [ord::get_db_tech]
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
