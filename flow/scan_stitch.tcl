source flow/common.tcl
load_stage 4_global_place

set block [ord::get_db_block]

# the clock port that reaches a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs [lmap term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set term
        }]
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "[$inst getName]: no clock port reaches its clock pin" }
    dict lappend domains $port [list {*}[centre $inst] $inst]
}

# share each domain's flops out to its chains in vertical stripes of equal count
set chains {}
dict for {port flops} $domains {
    set numbers [lmap {chain clock} $scan_chains { if {$clock ne $port} continue; set chain }]
    if {![llength $numbers]} { error "no scan chain is given for the [llength $flops] flip-flops on $port" }
    set flops [lsort -integer -index 0 $flops]
    set share [expr {double([llength $flops]) / [llength $numbers]}]
    set first 0
    foreach chain $numbers {
        set last [expr {round($share * ([lsearch $numbers $chain] + 1)) - 1}]
        dict set chains $chain [lrange $flops $first $last]
        set first [expr {$last + 1}]
    }
}

# order a stripe in bands, away from the scan pins' edge on its west half and back on its
# east half, so that each chain starts and ends near the scan pins
proc band_order {flops downward} {
    set band [dbu $::scan_band]
    set keyed [lmap flop $flops {
        lassign $flop x y
        set row [expr {$y / $band}]
        list [expr {$downward ? -$row : $row}] [expr {$row % 2 ? -$x : $x}] $flop
    }]
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $term connect $net
    }
    return $net
}

dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    set die [$block getDieArea]
    set from_north [expr {[$pin_box yMin] > ([$die yMin] + [$die yMax]) / 2}]
    set half [expr {[llength $flops] / 2}]
    set order [concat [band_order [lrange $flops 0 [expr {$half - 1}]] $from_north] \
        [band_order [lrange $flops $half end] [expr {!$from_north}]]]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    if {[regexp $synchronizer_first_stage [$inst getName]]} { error "chain $chain ends on a synchronizer: [$inst getName]" }

    # the RTL ties each scan output low; the tie goes once the chain drives the port
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    $scan_out connect $net
    puts "scan chain $chain: [llength $order] flip-flops on [clock_port [[lindex [lindex $order 0] 2] findITerm CLK]], last [$inst getName]"
}

save_stage 5_scan_stitch
