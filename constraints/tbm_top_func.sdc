create_clock -name clk -period 952.4 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# functional mode: the scan muxes select D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the chains are timed in the shift mode: with scan_en at 0 no flip-flop takes its scan input
# and nothing outside samples a scan output
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

source constraints/tbm_top.sdc
