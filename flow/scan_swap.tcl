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
global_connect
puts "scan swap: $swapped flip-flops replaced, [llength $kept] synchronizer first stages kept plain"
foreach name $kept { puts "  plain: $name" }

set left [lmap inst [$block getInsts] {
    if {![regexp {^DFFHQ} [[$inst getMaster] getName]]} continue
    if {[regexp $synchronizer_first_stage [$inst getName]]} continue
    $inst getName
}]
if {[llength $left]} { error "flip-flops left without a scan twin: [lrange $left 0 9]" }

save_stage 3_scan_swap
