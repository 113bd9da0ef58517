# floorplan
set west_strip 10.0
set east_strip 8.0
set slice_channel 12.0
set aspect 1.4
set site_width 0.054
set row_height 0.27
# slices stand on this grid, so that their M5 pins meet the top's M5 tracks and the M7 straps
set slice_grid 0.192
set keepout_size 30.0
set keepout_halo 5.0
set keepout_centre {0.40 0.55}
set keepout_layers {M1 M2 M3 M4}
# clearance between the keep-out's halo and row 3
set keepout_clearance 4.0
set core_margin 1.08
set macro_halo 1.0
set slice_pattern {u_slice_(\d+)}

# pins
set side_layers {west M4 east M4 south M5}
set capture_span 300.0
set west_ports {clk rst_n cap0_valid cap0_frame* cap0_credit cap1_valid cap1_frame* cap1_credit}
set east_ports {rec_tready rec_tvalid rec_tkeep* rec_tdata*}
set south_ports {ring_in_valid ring_in_data* ring_clk ring_rst_n scan_en scan_in* scan_out* ring_out_valid ring_out_data*}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.36 pitch 4.32 offset 1.08}
set m6_strap {width 0.288 spacing 0.384 pitch 4.32 offset 1.08}
set m7_strap_width 0.544
set m7_strap_spacing 0.576
set m7_strap_pitch_limit 15.0
# the M8 straps carry most of the grid's loss between a bump and the M7 straps over a slice,
# so they are as wide as the deck allows (2.0 um) and as dense as the spacing rule lets them be;
# the M9 straps keep the bump columns (VDD at 29.28 + 40 i um, VSS at 36.08 + 40 i um) on a strap
set m8_strap {width 2.0 spacing 1.2 pitch 6.4 offset 5.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.0 offset 5.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set tap_distance 25

# placement
# signals route up to M7; M8 and M9 carry power
set routing_layers M2-M7
set clock_routing_layers M4-M7
set place_density 0.60
set place_seed 1

# scan
set scan_chains {32 clk 33 clk 34 clk 35 clk 36 clk 37 ring_clk}
set synchronizer_first_stage {(^|\.)stage1(\\?\[\d+\\?\])?\$}
set scan_enable_port scan_en
set scan_band 2.16
set setup_margin 0

# clock tree and repair
set clock_wire_layer M5
# the tree reaches the far slices about 650 um from the clk pin, and the top's registers wait a
# slice insertion delay behind them; strong buffers cut the tree by 120 ps and with it the
# derates that every port path pays on its whole length
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# no non-default rule on the tree: with double spacing the stubs into the row 4 slices' clk pins
# overflowed their gcells, where an M7 strap pair leaves two tracks
set clock_ndr none
set clock_max_skew 30
# the tree builder lines the top's registers up with the slice insertion that the slice's timing
# view gives, its slowest register, which left the top's registers 25 to 35 ps behind the slices'
# mean; buffers of about that delay ahead of each slice's clk pin take the difference out. With
# one, the slice of commit 1785800 still left them 27 ps behind at SS and 32 ps at FF.
set slice_clock_delay_cell BUFx6f_ASAP7_75t_R
set slice_clock_delay_count 2
set clock_max_slew 60
# flat, the mean arrival takes in the slices' registers, which sit about 25 ps ahead of the
# top's at FF, so the capture inputs keep hold in hand for it
set hold_margin 15
# flat timing reads port hold tighter than the top's own timing at FF, because its mean takes
# in the slices' registers, so the clk ports' min delays are moved by this much more while hold
# is repaired. Timed on sign-off's extraction, the top of commit 4e325be kept +13.9 ps of flat
# input hold with 30 ps here and 15 ps below, and missed flat setup on a capture input by 11.4 ps,
# so both margins come down by 10 ps and 7 ps.
set port_hold_margin 20
# hold cells step down on late paths while the ports keep this much more
set step_port_hold_margin 8
# sign-off's extraction read 4% more slew than the flow's on the scan enable's long nets
# (332 ps against the 320 ps limit at SS), so the repair keeps 10% in hand
set slew_margin 10
# the platform bars every xp size, the delay cells too; hold repair gets them back, because
# each capture input needs up to 90 ps at FF and buffers alone crowd the west strip
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# sign-off asks for a buffer or inverter between every switching port and the logic behind it;
# hold repair split cap1_valid's net and a slice's scan_out pin drove its port straight on
# commit b12832f, so such a port gets one of these after every repair
set port_buffer BUFx2_ASAP7_75t_R

# routing
set route_adjustment {}

# finishing
# plain fillers only: decap cells laid after routing can break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
