source flow/common.tcl
load_stage 6_detail_place

# the top routes over the slice on M7 only, so every slice layer is closed but for its pins
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
