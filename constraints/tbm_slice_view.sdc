create_clock -name clk -period 952.4 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# timing views for the top: functional mode, without input drivers
set_case_analysis 0 [get_ports scan_en]

set sdc_mode view
source constraints/tbm_slice.sdc
