create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# shift mode: the scan muxes select SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

set sdc_mode shift
source constraints/tbm_slice.sdc
