source flow/common.tcl
load_stage 2_pdn

# every DFFHQN becomes its SDFH twin of the same size and threshold; the first stages of
# synchronizers stay plain, and the reset synchronizers (DFFASRHQN) have no twin
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {[regexp $synchronizer_first_stage $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# synthesis ties the test enable of the clock gates that it infers low, which would stop
# their registers' clock in shift; every gate takes scan_en instead
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getId] == [$scan_enable getId]} continue
    if {$net ne "NULL"} { $test_enable disconnect }
    $test_enable connect $scan_enable
    incr opened
}

# tie cells and nets left driving nothing
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend outputs $net
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads > 0} continue
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    incr ties
}

global_connect
puts "scan swap: $opened clock gates given scan_en, $ties unused tie cells removed"
puts "scan swap: $swapped flip-flops replaced, [llength $kept] synchronizer first stages kept plain"
foreach name $kept { puts "  plain: $name" }

set left [lmap inst [$block getInsts] {
    if {![regexp {^DFFHQ} [[$inst getMaster] getName]]} continue
    if {[regexp $synchronizer_first_stage [$inst getName]]} continue
    $inst getName
}]
if {[llength $left]} { error "flip-flops left without a scan twin: [lrange $left 0 9]" }

save_stage 3_scan_swap
