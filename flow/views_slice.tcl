source flow/common.tcl

# one corner a session: with several loaded, every view would get the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_libraries
read_db $stage_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $stage_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner $stage_dir/final/${design}_$corner.lib
if {$corner eq "ss"} {
    # the top routes over the slice on M7 only, so every slice layer is closed but for its pins
    write_abstract_lef -bloat_occupied_layers $stage_dir/final/$design.lef
}
