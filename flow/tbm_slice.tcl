# floorplan
set core_utilization 0.62
# outline rule w >= 1.59 h + 13.6, so that the keep-out in the top stays clear of row 3
set outline_slope 1.59
set outline_offset 13.6
# width kept over the rule, for the top's core margin and its snapping to grids
set outline_reserve 2.0
# die to core, {north south west east}; the north margin holds the pins clear of the straps
set core_margin {1.08 0.54 0.54 0.54}
set site_width 0.054
set row_height 0.27
set macro_halo 1.0
set macro_gap 1.2
# macro origins on the common grid of sites and M4/M5 tracks, so that every macro pin has a track
set macro_grid {0.432 2.16}
# cell-free strip along each macro pin edge, where the router fans out from pins on every M4 track
set pin_edge_keepout 2.0
# unmirrored macros shift by this much, so that their west-edge pins stand between the M5 tracks
# as the mirrored macros' east-edge pins do
set west_pin_shift 0.032
set cluster_rise 1.08
set record_channel 8.0
# logic channel between an engine's two macro columns
set engine_channel 24.0
set engine_pattern {engine\D{0,3}(\d+)}
set id_table_pattern {id_table}

# pins
set pin_layer M5
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_depth 0.6
set frame_ports {frame_valid frame_data* frame_credit}
set record_ports {rec_ready rec_valid rec_data*}
set middle_ports {ring_in_valid ring_in_data* ring_clk ring_rst_n scan_en scan_in*
    clk rst_n scan_out* ring_out_valid ring_out_data*}
set middle_width 12.0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.36 pitch 4.32 offset 1.08}
# the M6 straps are the pins that the top's M7 straps land on, so their pitch sets the landings
set m6_strap {width 0.288 spacing 0.384 pitch 2.16 offset 1.08}
# a macro's current leaves through single cuts where its M4 bars meet M5, so the M5 straps over
# every macro stand four times as dense as in the core. The macros' M4 bars run from 0.048 um
# of one edge to 0.048 um of the other, and their signal pins stand 0.024 um beyond the bars'
# ends on the pin edge; an offset of 0.3 keeps every strap (and so every via's M4 landing)
# inside the bars and at least 0.14 um from the pins, for macros drawn N and FN alike
set macro_m5_strap {width 0.216 spacing 0.216 pitch 0.864 offset 0.3}
# the kit's via rule between a macro's M4 bars and those straps, and the height of each via's
# M4 landing: 80 nm lies inside the 96 nm bar and is no even multiple of M4's 24 nm width
set macro_via_rule M5_M4widePWR0p864
set macro_via_landing 0.080
set tap_distance 25

# placement
# signals keep off M1, which holds the cell pins and rails
set routing_layers M2-M6
set clock_routing_layers M4-M6
set place_density 0.70
set place_seed 1

# scan
set scan_chains {0 clk 1 clk 2 clk 3 ring_clk}
# the database escapes a bus bit's brackets (stage1\[1\]), so the pattern takes both forms
set synchronizer_first_stage {(^|\.)stage1(\\?\[\d+\\?\])?\$}
set scan_enable_port scan_en
set scan_band 2.16
set setup_margin 0

# clock tree and repair
# the tree is routed on M4 to M6 and priced on M5, not at the platform's 51 ohm/um
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 30
# sign-off allows 60 ps at TT; the tree aims at it at SS
set clock_max_slew 60
set small_clock_sinks 10
set hold_margin 5
# setup repair after the tree aims this far past zero, because the extracted routed slice came
# out about 38 ps slower than the estimates at global routing
set repair_setup_margin 40
set port_buffer BUFx3_ASAP7_75t_R

# finishing
# plain fillers only: decap cells put in after routing can break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
