source flow/common.tcl
load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros: dense M5 straps of their own over the M4 supply bars, joined to the core's M6 straps
define_pdn_grid -macro -name macros -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 {*}[strap_options $macro_m5_strap]
# one row of cuts, since two rows fill the bar's 96 nm
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The vias between a macro's M4 bars and the M5 straps take the bar's full 96 nm as their M4
# landing, and the layout rules forbid an M4 shape whose height is an even multiple of M4's
# minimum width (48, 96, ... nm). The cut's M4 enclosure is set so that each landing is
# macro_via_landing tall, inside the bar and clear of the rule.
set landings 0
foreach via [[ord::get_db_block] getVias] {
    set rule [$via getViaGenerateRule]
    if {$rule eq "NULL" || [$rule getName] ne $macro_via_rule} continue
    set params [$via getViaParams]
    if {[$params getNumCutRows] != 1} {
        error "[$via getName] has [$params getNumCutRows] rows of cuts, not one"
    }
    set enclosure [expr {([dbu $macro_via_landing] - [$params getYCutSize]) / 2}]
    $params setYBottomEnclosure $enclosure
    $via setViaParams $params
    incr landings
}
if {$landings == 0} {
    error "pdngen made no via by $macro_via_rule"
}
puts "macro grid: $landings via definitions by $macro_via_rule with $macro_via_landing um M4 landings"
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
