source flow/common.tcl

read_layouts
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

# content area, with every register at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# outline: the lowest height at which w = 1.59 h + 13.6 holds the core
lassign $core_margin north south west east
set margin_x [expr {$west + $east}]
set margin_y [expr {$north + $south}]
set a $outline_slope
set offset [expr {$outline_offset + $outline_reserve}]
set b [expr {$offset - $margin_x - $a * $margin_y}]
set c [expr {-($offset - $margin_x) * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_height [snap [expr {$die_height - $margin_y}] $row_height floor]
set die_height [expr {$core_height + $margin_y}]
set core_width [expr {max($a * $die_height + $offset - $margin_x, $core_area / $core_height)}]
set core_width [snap $core_width $site_width ceil]
set die_width [expr {$core_width + $margin_x}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $west $south [expr {$west + $core_width}] [expr {$south + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros by role: engine e owns one ID table, two context stores and one microcode store,
# the two record buffers are the regfiles outside every engine
set core_x0 $west
set core_y0 $south
set core_x1 [expr {$west + $core_width}]
set core_y1 [expr {$south + $core_height}]
set engines {}
set record_buffers {}
foreach inst [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp $engine_pattern $name -> index]} {
        dict lappend engines $index $inst
    } else {
        lappend record_buffers $inst
    }
}
set engine_count [dict size $engines]

proc place_at {inst x y orient x_direction y_direction} {
    lassign $::macro_grid grid_x grid_y
    # on an M5 track, the router reached every west-edge pin by a via stack from M5, and the
    # stacks of neighbouring pins broke the cut spacing and shorted on M4
    set shift [expr {$orient eq "R0" ? $::west_pin_shift : 0.0}]
    set x [expr {[snap [expr {$x - $shift}] $grid_x $x_direction] + $shift}]
    set y [snap $y $grid_y $y_direction]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

# record buffers stacked at the north-east corner, pins facing west into the record builder
set x [snap [expr {$core_x1 - [width_of [lindex $record_buffers 0]]}] $site_width floor]
set y $core_y1
foreach inst $record_buffers {
    set y [snap [expr {$y - [height_of $inst]}] $row_height floor]
    place_at $inst $x $y R0 floor floor
    set y [expr {[microns [lindex [$inst getLocation] 1]] - $macro_gap}]
}
set engine_span [expr {$x - $macro_gap - $macro_halo * 2 - $record_channel - $core_x0}]

# engine clusters along the south edge, one to a slot: the ID table over one context store on
# the west, the microcode store over the other on the east, all pin edges facing the engine's
# logic in the channel between them
set slot [expr {$engine_span / $engine_count}]
dict for {index members} $engines {
    set id_table {}
    set contexts {}
    set microcode {}
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[string match fakeram7_* $master]} {
            set microcode $inst
        } elseif {[regexp $id_table_pattern [$inst getName]]} {
            set id_table $inst
        } else {
            lappend contexts $inst
        }
    }
    if {$id_table eq "" || [llength $contexts] != 2 || $microcode eq ""} {
        error "engine $index: expected an ID table, two context stores and a microcode store, found [lmap i $members {$i getName}]"
    }
    set column [width_of [lindex $contexts 0]]
    set cluster [expr {min($slot - $macro_gap, 2 * $column + $engine_channel)}]
    set cluster_x0 [expr {$core_x0 + $index * $slot + ($slot - $cluster) / 2}]
    set west_x [snap $cluster_x0 $site_width ceil]
    set east_x [snap [expr {$cluster_x0 + $cluster - $column}] $site_width floor]
    set upper_y [snap [expr {$core_y0 + [height_of [lindex $contexts 0]] + $cluster_rise}] $row_height ceil]
    place_at [lindex $contexts 0] $west_x $core_y0 MY ceil ceil
    place_at $id_table $west_x $upper_y MY ceil ceil
    place_at [lindex $contexts 1] $east_x $core_y0 R0 floor ceil
    set micro_x [snap [expr {$cluster_x0 + $cluster - [width_of $microcode]}] $site_width floor]
    place_at $microcode $micro_x $upper_y R0 floor ceil
}

# every macro pin needs an M4 track through its centre, or the router finds no access to it
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
        lassign [$iterm getAvgXY] found x y
        if {$found && [lsearch -sorted -integer $m4_tracks $y] < 0} {
            error "[$inst getName]/[[$iterm getMTerm] getName] lies off the M4 tracks"
        }
    }
}

# a soft placement blockage along the pin edge of each macro: its pins sit on every M4 track,
# and without room beside them detailed routing left spacing faults and shorts on M4 there.
# It is soft because the row's end caps stand in it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend pin_x $x }
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    if {$mean < ([$box xMin] + [$box xMax]) / 2} {
        set x1 [expr {[$box xMin] - [dbu $pin_edge_keepout]}]
        set x2 [$box xMin]
    } else {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + [dbu $pin_edge_keepout]}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

# pins on the north edge: frames on the west half, records on the east half, ring,
# clocks, resets and scan in the middle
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

proc spread_pins {ports x0 x1 y} {
    set step [expr {($x1 - $x0) / [llength $ports]}]
    if {$step < 2 * $::pin_track_pitch} { error "pins too dense: [llength $ports] pins in [expr {$x1 - $x0}] um" }
    set x [expr {$x0 + $step / 2}]
    foreach port $ports {
        set track [expr {$::pin_track_offset + $::pin_track_pitch * round(($x - $::pin_track_offset) / $::pin_track_pitch)}]
        place_pin -pin_name $port -layer $::pin_layer -location [list $track [expr {$y - $::pin_depth / 2}]] \
            -pin_size [list 0.024 $::pin_depth]
        set x [expr {$x + $step}]
    }
}

set middle_x0 [expr {$die_width / 2 - $middle_width / 2}]
set middle_x1 [expr {$die_width / 2 + $middle_width / 2}]
spread_pins [ports_matching $frame_ports] $core_x0 $middle_x0 $die_height
spread_pins [ports_matching $middle_ports] $middle_x0 $middle_x1 $die_height
spread_pins [ports_matching $record_ports] $middle_x1 $core_x1 $die_height
set unplaced [lmap term [$block getBTerms] {
    if {[llength [$term getBPins]]} continue
    $term getName
}]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# taps, with rows cut clear of the macros
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 1_floorplan
