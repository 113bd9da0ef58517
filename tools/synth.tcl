proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir [file dirname $out]

# libraries, standard cells first: the first file sets the time unit (ps)
foreach lib [env_list SYNTH_LIBS] { read_liberty $lib }
foreach lib [env_list SYNTH_MACRO_LIBS] { read_liberty $lib }

# DFFHQx4 has no scan twin and the platform bars the x1p/xp sizes and the scan cells,
# so every register lands on a DFFHQN that the scan swap can replace in place
set_dont_use [env_list SYNTH_DONT_USE]

# the sign-off RTL check pairs registers by name, so none may be merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach param [env_list SYNTH_PARAMS] { lappend rtl_options -parameter $param }
foreach box [env_list SYNTH_BLACKBOX] { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}[env_list SYNTH_RTL]

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the inner stages and hints only guide the equivalence check and leave the netlist as it is
set stage_options {}
set stages [env_list SYNTH_STAGES]
if {$stages ne ""} { lappend stage_options -stages $stages }
synthesize -effort $::env(SYNTH_EFFORT) {*}$stage_options
if {$stages ne ""} { write_hints $stages }

set reports [file dirname $out]
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_timing.rpt
write_register_record $reports/synth_registers.tsv
write_netlist $out
