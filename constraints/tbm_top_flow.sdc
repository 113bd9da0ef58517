create_clock -name clk -period 952.4 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# The layout's repairs from the clock tree on leave scan_en free, with no path timed from it, so
# that its nets are buffered for slew like any other net. Held by case analysis, the nets behind
# its port read as quiet in the router's timer, which gave 165 ps at the router's feed registers
# where sign-off read 361 ps. Sign-off holds scan_en by case analysis in each mode, so it times no
# path from it either.
set_false_path -from [get_ports scan_en]

# The chains' setup is timed in the shift mode, as in the func mode, but their hold is repaired
# here: with both false, scan_in[33] kept -1.5 ps of flat hold at FF in shift into a feed register
# once the clock tree moved on commit b12832f with port buffers added.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

source constraints/tbm_top.sdc
