source flow/common.tcl
load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M7 straps repeat at the column pitch over both columns, so that every slice sees its
# landings at the same places; the first pair sits half a pitch into the west column
set block [ord::get_db_block]
set first [lindex [lsort -real [lmap inst [$block getInsts] {
    if {![regexp "^$slice_pattern\$" [$inst getName]]} continue
    microns [[$inst getBBox] xMin]
}]] 0]
set slice_master [lindex [lmap inst [$block getInsts] { if {[regexp "^$slice_pattern\$" [$inst getName]]} { $inst getMaster } else continue }] 0]
set strap_count [expr {int(ceil(([microns [$slice_master getWidth]] + $slice_channel) / $m7_strap_pitch_limit))}]
set strap_pitch [snap [expr {([microns [$slice_master getWidth]] + $slice_channel) / $strap_count}] $slice_grid floor]
set strap_offset [expr {fmod($first + $strap_pitch / 2, $strap_pitch)}]
puts [format "M7 straps: pitch %.3f um, offset %.3f um" $strap_pitch $strap_offset]

# rails and M5/M6 straps for the top's own cells, M7 straps over everything, M8/M9 mesh for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants wider via spacing than the default arrays between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# slices: over each slice the M7 straps stand at half the die's pitch, in line with the die's
# own, so that they land on its M6 supply pins every 7.4 um; the slice's macros draw most of
# its current, and the drop along its M6 straps grows with the distance to the next landing
# (the slices' grid takes the place of the die's straps over them)
set core_x [microns [[$block getCoreArea] xMin]]
set slice_strap_pitch [expr {$strap_pitch / 2}]
set slice_strap_offset [expr {fmod($core_x + $strap_offset - $first, $slice_strap_pitch)}]
define_pdn_grid -macro -name slices -cells tbm_slice -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $slice_strap_pitch -offset $slice_strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
