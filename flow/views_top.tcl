source flow/common.tcl

# one corner a session, with the slices as their view of the same corner: with several corners
# loaded, the fast view would get the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_libraries
read_db $stage_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $stage_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner $stage_dir/final/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/final/$design.lef
}
