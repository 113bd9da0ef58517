source flow/common.tcl

read_layouts
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[regexp "^$slice_pattern\$" [$inst getName]]} { dict set slices [regexp -inline -- {\d+$} [$inst getName]] $inst }
}
if {[dict size $slices] != 8} { error "expected eight slices, found [dict size $slices]" }
set master [[dict get $slices 0] getMaster]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]

# columns: the M7 strap pitch divides the column pitch, so all eight slices see their
# landings at the same places, and the channel stays within its width
set span [expr {$slice_width + $slice_channel}]
set strap_count [expr {int(ceil($span / $m7_strap_pitch_limit))}]
set strap_pitch [snap [expr {$span / $strap_count}] $slice_grid floor]
set column_pitch [expr {$strap_pitch * $strap_count}]
set column_x [list [snap $west_strip $slice_grid ceil]]
lappend column_x [expr {[lindex $column_x 0] + $column_pitch}]
set die_width [snap [expr {$west_strip + 2 * $slice_width + $slice_channel + $east_strip}] $slice_grid ceil]
set die_height [snap [expr {$aspect * $die_width}] $row_height ceil]

# band: rows 1 and 2 below it, 3 and 4 above; it is at least tall enough for the keep-out
# and its halo to clear row 3 with the rows symmetric about it. The row channels are rounded down to the
# row grid, so that they stay within their width, and row 3 is then held clear of the halo.
lassign $keepout_centre share_x share_y
set reach [expr {$keepout_size / 2 + $keepout_halo}]
set band [expr {2 * ($share_y * $die_height + $reach + $keepout_clearance) - $die_height}]
set band [snap $band [expr {2 * $row_height}] ceil]
set margin [snap [expr {($die_height - 4 * $slice_height - 2 * $slice_channel - $band) / 2}] $row_height floor]
if {$margin < $core_margin} {
    error [format "slice %.2f x %.2f um leaves %.2f um at the outline's ends: the slice breaks w >= 1.59 h + 13.6" \
        $slice_width $slice_height $margin]
}

# row 1 stands so low that its slices' halo passes the core's edge: a strip of the core's
# grid left below it was repaired with M8 straps closer together than the spacing rule
# allows; the band then starts lower and grows by the same height
set row_y [list [snap [expr {$core_margin + $macro_halo}] $row_height floor]]
lappend row_y [snap [expr {[lindex $row_y 0] + $slice_height + $slice_channel}] $row_height floor]
set band_y0 [expr {[lindex $row_y 1] + $slice_height}]
set halo_top [expr {$share_y * $die_height + $reach + $keepout_clearance}]
set band_y1 [snap [expr {max($band_y0 + $band, $halo_top)}] $row_height ceil]
lappend row_y $band_y1
lappend row_y [snap [expr {$band_y1 + $slice_height + $slice_channel}] $row_height floor]
if {[lindex $row_y 3] + $slice_height > $die_height - $core_margin} {
    error [format "row 4 ends at %.2f um, beyond the core" [expr {[lindex $row_y 3] + $slice_height}]]
}
puts [format "floorplan: die %.2f x %.2f um, slice %.2f x %.2f um, band %.2f um, strap pitch %.3f um, row 1 at %.2f um" \
    $die_width $die_height $slice_width $slice_height [expr {$band_y1 - $band_y0}] $strap_pitch [lindex $row_y 0]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# slices along the ring: up the west column, down the east one; rows 3 and 4 mirrored so
# that every pin edge faces the band or a channel
set places {{0 0} {0 1} {0 2} {0 3} {1 3} {1 2} {1 1} {1 0}}
dict for {index inst} $slices {
    lassign [lindex $places $index] column row
    set orient [expr {$row < 2 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# keep-out of the process monitor, from the outline: no cells and no M1 to M4 wires
set keepout_x [expr {$share_x * $die_width}]
set keepout_y [expr {$share_y * $die_height}]
set keepout [list [expr {$keepout_x - $reach}] [expr {$keepout_y - $reach}] \
    [expr {$keepout_x + $reach}] [expr {$keepout_y + $reach}]]
create_blockage -region $keepout
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keepout { dbu $value }]
}
puts [format "keep-out: %.2f %.2f %.2f %.2f um" {*}$keepout]

# the rows are cut a row clear of the keep-out, so that neither taps nor rails land in it or
# against its routing blockage
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
lassign [list [dbu [expr {$keep_x0 - $row_height}]] [dbu [expr {$keep_y0 - $row_height}]] \
    [dbu [expr {$keep_x1 + $row_height}]] [dbu [expr {$keep_y1 + $row_height}]]] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {([lindex $origin 0] < $keep_x0) ? ($keep_x0 - [lindex $origin 0]) / $step : 0}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {[lindex $origin 0] + $step * int(ceil(double($keep_x1 - [lindex $origin 0]) / $step))}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x [lindex $origin 1] $orient HORIZONTAL $east_sites $step
    }
}

# the west strip beside the slice rows carries only the capture ports' wires to the band:
# the capture FIFOs spilled into it and global routing overflowed where the wires turn
set west_edge [dbu [lindex $column_x 0]]
set band_low [dbu $band_y0]
set band_high [dbu $band_y1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} continue
    if {[$box xMin] >= $west_edge} continue
    set step [$row getSpacing]
    set origin [$row getOrigin]
    set east_x [expr {[lindex $origin 0] + $step * int(ceil(double($west_edge - [lindex $origin 0]) / $step))}]
    set sites [expr {([$box xMax] - $east_x) / $step}]
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $east_x [lindex $origin 1] $orient HORIZONTAL $sites $step
    }
}

# channels between slices hold repeaters only
set column_gap [list [expr {[lindex $column_x 0] + $slice_width}] [lindex $column_x 1]]
foreach {low high} {0 1 2 3} {
    create_blockage -soft -region [list [lindex $column_gap 0] [lindex $row_y $low] \
        [lindex $column_gap 1] [expr {[lindex $row_y $high] + $slice_height}]]
    foreach x $column_x {
        create_blockage -soft -region [list $x [expr {[lindex $row_y $low] + $slice_height}] \
            [expr {$x + $slice_width}] [lindex $row_y $high]]
    }
}

# pins: capture ports on the west edge around the band, records on the east edge within it,
# ring and scan on the south edge
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} { $term getName } else { continue }
        }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}

proc spread_pins {ports edge low high} {
    set layer [dict get $::side_layers $edge]
    set step [expr {($high - $low) / [llength $ports]}]
    set pitch 0.048
    if {$step < 2 * $pitch} { error "pins too dense on the $edge edge: [llength $ports] in [expr {$high - $low}] um" }
    set position [expr {$low + $step / 2}]
    foreach port $ports {
        set track [expr {0.012 + $pitch * round(($position - 0.012) / $pitch)}]
        switch $edge {
            west  { set location [list 0.3 $track]; set size {0.6 0.024} }
            east  { set location [list [expr {$::die_width - 0.3}] $track]; set size {0.6 0.024} }
            south { set location [list $track 0.3]; set size {0.024 0.6} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
}

set band_middle [expr {($band_y0 + $band_y1) / 2}]
spread_pins [ports_matching $west_ports] west [expr {$band_middle - $capture_span / 2}] [expr {$band_middle + $capture_span / 2}]
spread_pins [ports_matching $east_ports] east $band_y0 $band_y1
spread_pins [ports_matching $south_ports] south [expr {0.25 * $die_width}] [expr {0.75 * $die_width}]
set unplaced [lmap term [$block getBTerms] {
    if {[llength [$term getBPins]]} continue
    $term getName
}]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 1_floorplan
