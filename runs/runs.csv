run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice_macro_clock_off_tree,1b4c40c with uncommitted stages,tbm_slice,detailed route (stopped),-66.4,-32833.4,15.0,0,,15524,macro clock pins hung on leaf nets ran 144 ps late; 12941 hold buffers at a 15 ps margin; DRT-0073 macro pins off the M4 tracks (runs/tbm_slice/cts_macro_clocks.rst)
slice_macros_on_tree,1b4c40c with uncommitted stages,tbm_slice,global route,-14.3,-1766.3,6.9,0,,15292,macros left on the tree; hold margin 5 ps; worst paths scan_en to ring_clk scan enables in the flow SDC only (runs/tbm_slice/cts_macro_clocks.rst)
slice_route_pin_edges,c6b9e74 with uncommitted stages,tbm_slice,detailed route,0.5,0.0,7.7,0,190,15434,figures at global route after repair; 190 router violations on M4 along engine 0's signature store pin edge (runs/tbm_slice/route_macro_pin_edge.rst)
slice_route_soft_strip,1f0c365 with the engine's uncommitted RTL,tbm_slice,detailed route,-12.6,-231.4,8.3,0,1283,15586,figures at global route after repair; pin-edge strip did not help; via stacks from M5 at every west-edge pin of the unmirrored macros (runs/tbm_slice/route_macro_pin_edge.rst)
slice_route_west_pins_shifted,1f0c365 with the engine's uncommitted RTL,tbm_slice,final (extracted),11.4,0.0,-29.0,0,0,15403,router closed with the unmirrored macros 32 nm off the M5 grid; extracted hold missed on 40 endpoints at FF (runs/tbm_slice/route_macro_pin_edge.rst)
slice_extraction_signoff,b2f91c9,tbm_slice,final (sign-off slack),-37.5,-8686.0,6.0,0,0,15347,sign-off --only slack: setup misses at SS on the engines' W-done skip registers; hold passes; OpenROAD extraction agrees with sign-off (runs/tbm_slice/route_extraction.rst)
top_cts_buffers_for_hold,3e1cce6 with uncommitted stages,tbm_top,clock tree,-188.3,-2507.9,4.5,,,,stand-in slice view; 11411 hold buffers at a 10 ps margin for the capture inputs at FF (runs/tbm_top/cts_hold_delay_cells.rst)
top_gr_rows_in_west_strip,3e1cce6 with uncommitted stages,tbm_top,global route,,,,33,,,capture FIFOs spilled into the west strip beside the slices; timing of this stage read with ideal clocks (runs/tbm_top/global_route_west_strip.rst)
top_gr_delay_cells,3e1cce6 with uncommitted stages,tbm_top,global route,,,,16,,,HB delay cells for hold: 4936 hold cells at the tree; strip still crowded (runs/tbm_top/global_route_west_strip.rst)
top_gr_no_strip_rows,ea8761e,tbm_top,global route,,,,0,,,rows cut in the west strip beside the slices (runs/tbm_top/global_route_west_strip.rst)
top_route_ports_ideal,ea8761e with uncommitted stages,tbm_top,ECO (extracted),-899.1,-214254.1,-851.9,0,0,,port budgets read against the ideal clock after the tree (runs/tbm_top/extraction_constraints.rst)
top_route_stand_in,ea8761e with uncommitted stages,tbm_top,final (extracted),4.2,0.0,9.4,0,0,10545.7,stand-in slice view from the placed slice; estimate (runs/tbm_top/extraction_constraints.rst)
top_route_slice_views,ea8761e with uncommitted stages,tbm_top,final (extracted),-92.4,-571.9,9.4,0,0,10359.9,routed slice's views; scan ports at the functional period and rec_tready into the skid clock gate miss
top_route_cloned_gates,2caf0a8,tbm_top,final (extracted),19.8,0.0,9.0,0,0,10309.0,scan ports timed in shift only; clock gates copied near their registers
top_flat_first,2caf0a8,tbm_top,flat timing (extracted),-45.3,-94950.8,-8.6,0,0,,setup misses inside the slices; capture inputs miss hold at FF by the 25 ps between the levels' mean arrivals (runs/tbm_top/flat_timing.rst)
slice_margin_40,b2f91c9,tbm_slice,final (extracted),-58.8,,19.4,0,0,15228,40 ps setup margin after the tree without SLVT; figures before the hold cells of the routed repair (runs/tbm_slice/route_extraction.rst)
slice_slvt,89126f7,tbm_slice,final (extracted),65.8,0.0,10.0,0,0,15228,SLVT allowed in the repairs (8.0% of cells); hold 10.0 ps at FF after 342 delay cells on the routed layout (runs/tbm_slice/route_extraction.rst)
top_route_slice_clock_delay,e928d0d,tbm_top,final (extracted),10.0,0.0,9.7,0,0,10220.0,slice views of 23:55; delay cell ahead of each slice's leaf buffer; tree without a non-default rule
top_flat_slice_clock_delay,e928d0d,tbm_top,flat timing (extracted),-45.3,-94970.8,9.7,0,0,,slice views of 23:55; capture inputs meet hold flat; setup misses inside the slices only; skew 88.0 ps at SS (runs/tbm_top/flat_timing.rst)
top_route_slice_views_0020,e928d0d,tbm_top,final (extracted),14.9,0.0,9.3,0,0,10281.9,slice views of 00:20 with the delay cells at the slices' clock
top_flat_slice_views_0020,e928d0d,tbm_top,flat timing (extracted),-23.0,-79.6,-6.4,0,0,,delay cells put the slices 38 ps behind the top at SS; rec_tready setup and rec_tdata hold miss (runs/tbm_top/flat_timing.rst)
top_route_hold_margin,dda7413,tbm_top,final (extracted),15.9,0.0,17.9,0,0,10772.4,hold repaired 15 ps in hand; 71549 cells; slice views of 00:20
top_flat_hold_margin,dda7413,tbm_top,flat timing (extracted),28.6,0.0,1.8,0,0,,flat timing and skew pass in both modes at SS and FF; skew 76.4 ps at SS (runs/tbm_top/flat_timing.rst)
slice_final_scan_fix,257163f,tbm_slice,final (extracted),52.0,0.0,9.2,0,0,15167,synchronizer first stages kept out of scan; 209 delay cells on the routed layout; SLVT 7.1% (runs/tbm_slice/signoff.rst)
slice_clean_9b050d2,9b050d2,tbm_slice,final (extracted),60.1,0.0,9.9,0,349,,clean build from the committed scripts: 349 router violations along x = 56.2 um; the macro shift off the M5 tracks had not been committed (runs/tbm_slice/clean_build.rst)
slice_clean_77b8200,77b8200,tbm_slice,final (extracted),51.5,0.0,10.0,0,0,,clean build with the macro shift committed; 53498 cells synthesized and 73794 routed; SLVT 7.2% (runs/tbm_slice/clean_build.rst)
top_clean_77b8200,77b8200,tbm_top,final (extracted),0.2,0.0,17.2,0,0,,clean build from the committed scripts; 78106 cells
top_route_slice_views_0121,dda7413,tbm_top,final (extracted),9.0,0.0,17.4,0,0,10985.4,slice rerouted at 01:21; 72619 cells; GDS with the mirrored slices placed from the LEF outlines (runs/tbm_top/gds_mirrored_slices.rst)
top_flat_slice_views_0121,dda7413,tbm_top,flat timing (extracted),21.7,0.0,-0.8,0,0,,one capture input misses flat hold at FF; skew 84.3 ps at SS (runs/tbm_top/flat_timing.rst)
top_route_hold_margin_20,dda7413 with a 20 ps hold margin,tbm_top,final (extracted),14.9,0.0,10.1,0,0,11074.5,73860 cells; less hold in hand than at 15 ps
top_flat_hold_margin_20,dda7413 with a 20 ps hold margin,tbm_top,flat timing (extracted),19.6,0.0,-8.4,0,0,,capture inputs miss flat hold at FF by 8.4 ps; margin back to 15 ps
top_clean_2f8ab44,2f8ab44,tbm_top,final (extracted),19.0,0.0,18.3,0,0,,clean build from the committed scripts after the top's synchronizer-name fix; 74384 cells
top_flat_clean,2f8ab44 (top) and 77b8200 (slice),tbm_top,flat timing (extracted),24.2,0.0,10.0,0,0,,clean builds with the flow inputs of 64b07cc; flat timing and skew pass; skew 78.9 ps at SS (runs/tbm_top/flat_timing.rst)
slice_port_buffer,2d99d41,tbm_slice,final (extracted),61.2,0.0,10.0,0,0,,every port keeps a buffer after repair (ring_rst_n had lost its own); 73615 cells; SLVT 7.9%
top_reserved_bits,2d99d41,tbm_top,final (extracted),4.7,0.0,18.0,0,0,10853.1,case analysis on the slices' tied record bits; 72048 cells; worst path capture read pointer to router credits through hold cells
top_slew_margin,f7818c3,tbm_top,final (extracted),12.5,0.0,18.7,0,0,10800.9,design repair keeps 10% of each slew limit; 71418 cells
top_flat_slew_margin,f7818c3 (top) and 2d99d41 (slice),tbm_top,flat timing (extracted),12.6,0.0,10.0,0,0,,flat timing and skew pass; skew 78.7 ps at SS (runs/tbm_top/flat_timing.rst)
top_signoff_whole,f7818c3,tbm_top,sign-off (stopped),,,,0,,,first whole run: lvs failed on the GDS merge (mended in 64be562) and ir 3.32%/3.94%; stopped before drc and the constraint audit (runs/tbm_top/signoff.rst)
top_ir_m8m9_10um,f7818c3 with M8 and M9 at 10 um (trial),tbm_top,final and sign-off ir,23.2,0.0,18.1,0,0,11254.6,IR 1.98% VDD and 2.27% VSS; not committed (runs/tbm_top/signoff.rst)
slice_signoff_record,91fac32,tbm_slice,sign-off (whole),61.2,0.0,9.4,0,0,12709,every check reported; 26 passed; power and ir open (tool row); record figures written to runs/signoff.csv (runs/tbm_slice/signoff.rst)
top_m8_dense,91fac32 with M8 2.0 um at 6.4 um and M9 at 10 um,tbm_top,final (extracted),2.4,0.0,15.8,0,0,10983.5,73715 cells; flat timing failed: hold -12.7 ps at FF on rec_tready and skew 120.8 ps with slice 2's clk pin 70 ps late (runs/tbm_top/clock_tree_alignment.rst)
top_ir_dense_m8,91fac32 with M8 2.0 um at 6.4 um and M9 at 10 um,tbm_top,sign-off power and ir,,,,,,,IR 1.21% VDD and 1.54% VSS against 2.0%; 427.4 mW at TT (runs/tbm_top/signoff.rst)
top_tree_evened,91fac32 with the grid above and a routed-tree repair,tbm_top,final (extracted),14.3,0.0,8.1,0,0,11083.1,75482 cells; flat skew 86.7 ps passes; flat hold -20.7 ps at FF on rec_tready (runs/tbm_top/clock_tree_alignment.rst)
top_tree_no_timing,95f92b7,tbm_top,final (extracted),9.9,0.0,18.8,0,0,11029.1,75071 cells; tree built without data paths and evened out after routing
top_flat_no_timing,95f92b7 (top) and 91fac32 (slice),tbm_top,flat timing (extracted),20.8,0.0,2.2,0,0,,flat timing and skew pass; skew 80.3 ps at SS (runs/tbm_top/flat_timing.rst)
top_signoff_whole_record,95f92b7,tbm_top,sign-off (whole),-3.4,-5.4,18.3,0,0,11029.1,every check reported; 27 passed; slack failed at two capture inputs; levels failed on the slice run's verdict (record row); IR 1.21% VDD and 1.54% VSS (runs/tbm_top/signoff.rst)
top_eco_hold_cells,58acedd,tbm_top,final (extracted),14.0,0.0,18.6,0,0,11021.0,"558 hold cells one size down on paths under 15 ps; sign-off slack 42 of 42 (+2.4 ps setup, +16.2 ps hold); flat +20.7 ps and +3.4 ps hold, skew 80.4 ps (runs/tbm_top/signoff.rst)"
top_flat_eco,58acedd (top) and 91fac32 (slice),tbm_top,flat timing (extracted),20.7,0.0,3.4,0,0,,flat timing and skew pass; skew 80.4 ps at SS; worst hold rec_tready into the record merge (runs/tbm_top/flat_timing.rst)
slice_signoff_open,91fac32,tbm_slice,sign-off (whole),61.2,0.0,9.4,0,0,12709,SIGNOFF OPEN: 27 passed; power and ir open on the tool row; record 19 of 19 (runs/tbm_slice/signoff.rst)
top_eco_signoff_only,58acedd,tbm_top,sign-off (--only),2.4,0.0,16.2,0,,11021.0,equiv gatesim lvs grid macros power electrical parasitics slack corners placement ir routing passed; drc stopped unfinished after 1 h 43 min (runs/tbm_top/signoff.rst)
slice_ir_first,91fac32 (layout of 2d99d41),tbm_slice,sign-off (--only power),61.2,0.0,9.4,0,,12709,power 101.9 mW at TT (88.2 mW in the macros); IR 1.82% VDD and 2.06% VSS against 1.0% at the microcode stores (runs/tbm_slice/ir_grid.rst)
slice_wide_m6,1be678d with M6 straps of 0.416 um at 2.16 um and core M5 at 2.16 um (not committed),tbm_slice,final (extracted),-51.1,-5376.4,7.6,0,0,,the M6 resource fell by 40% and routing moved down; the engine's W-done skip paths failed; not used (runs/tbm_slice/ir_grid.rst)
slice_ir_dense,5a62059,tbm_slice,final (extracted) and sign-off (--only power),31.4,0.0,10.0,0,0,,73822 cells; IR 0.66% VDD and 0.58% VSS with 1352 and 1354 of the 1404 and 1406 feed points; power 102.0 mW (runs/tbm_slice/ir_grid.rst)
top_m7_half,281b845,tbm_top,final (extracted),17.5,0.0,17.9,0,0,11065.3,74608 cells; the M7 straps at half the pitch over the slices; router 0 violations
top_slice_delay,5e977be,tbm_top,final (extracted),16.2,0.0,18.6,0,0,11148.0,75133 cells; a BUFx6f ahead of each slice's clk pin; router 0 violations
top_flat_rebuilt,5e977be (top) and 5a62059 (slice),tbm_top,flat timing (extracted),20.4,0.0,2.3,0,0,,flat timing and skew pass; skew 75.3 ps at SS; worst hold rec_tready into the record merge; slice budgets pass in every group (runs/tbm_top/flat_timing.rst)
slice_signoff_pass,5a62059 (feed points e8e83d7),tbm_slice,sign-off (whole),31.6,0.0,6.2,0,0,12717.7,SIGNOFF PASS: 28 passed; power 102.0 mW; IR 0.658% VDD and 0.584% VSS; DRC on 48 of 240 windows (runs/tbm_slice/signoff.rst)
top_signoff_power,5e977be (bumps 226b267),tbm_top,sign-off (--only power ir levels goals),,,,,,,power 849.4 mW with each slice at 102 mW; IR 1.48% VDD and 1.71% VSS against 2.0%; levels read the slice's PASS; goals not measured in this run (runs/tbm_top/ir_bumps.rst)
top_signoff_layout,5e977be,tbm_top,sign-off (--only 19 checks),3.6,0.0,18.1,0,0,11148.0,size structure equiv rtl gatesim crossings placement grid lvs electrical parasitics slack corners macros routing sdc constrained exceptions clocks passed (92 min); setup at cap0_frame[11]
top_signoff_whole_drc,5e977be (run from 24894e1),tbm_top,sign-off (whole; stopped after drc),3.6,0.0,18.1,0,10710,11148.0,drc failed: M4.W.3 10522 and M4.S.2 188 markers at the slices' macro supply vias on 516 of 2580 windows; every other check reached passed (runs/tbm_top/signoff.rst)
slice_macro_vias,936ede3,tbm_slice,final (extracted) and sign-off (--only power ir),6.4,0.0,9.9,0,0,,one row of cuts with 80 nm M4 landings and M5 macro straps at 0.3 um offset; IR 0.657% VDD and 0.638% VSS; power 102.3 mW (runs/tbm_slice/ir_grid.rst)
flat_macro_vias,936ede3,tbm_top,flat timing (extracted),6.4,0.0,9.9,0,0,,top rebuilt from the tree on the mended slice (75826 cells); flat passes; slice budgets fail on frame late -17.0 ps at u_slice_4 (runs/tbm_top/flat_timing.rst)
flat_budgets_610,41a60b1,tbm_top,flat timing (extracted),21.6,0.0,-4.1,0,0,,slice rebuilt with the widened budgets (setup 15.2 ps); top 72830 cells; flat hold FF misses by 4.1 ps at cap1_frame[10]; slice budgets pass (credit late 2.2 ps) (runs/tbm_top/flat_timing.rst)
top_port_margin_45,41a60b1 with port_hold_margin 45 (not committed),tbm_top,flat timing (extracted),1.1,0.0,-3.8,0,0,,top's own final report -3.8 ps setup; flat hold still misses (rec_tready); not kept (runs/tbm_top/flat_timing.rst)
top_port_pad,41a60b1 with delay cells on port paths in the ECO stage (not committed),tbm_top,flat timing (extracted),21.6,0.0,-4.1,0,0,,the step found no port path under the margin (6 short of setup) and inserted nothing; not kept (runs/tbm_top/flat_timing.rst)
top_two_delay_t6,41a60b1 with credit_out_max 420 and two BUFx6f ahead of each slice clk pin; THREADS=6 (not committed),tbm_top,flat timing (extracted),7.0,0.0,9.9,0,0,,flat passes (input hold 20.0 ps); skew 106.8 ps at SS; budgets fail on credit late (the tighter credit budget runs the wrong way) and pass with the committed 540 ps (least 16.6 ps); a build at another thread count (runs/tbm_top/flat_timing.rst)
top_two_delay,41a60b1 with two BUFx6f ahead of each slice clk pin (not committed),tbm_top,flat timing (extracted),3.5,0.0,-3.3,0,0,,the same change at THREADS=8 on the committed slice; top 14.6 ps behind the slices' mean at FF; flat hold misses by 3.3 ps on the inputs; not kept (runs/tbm_top/flat_timing.rst)
release_signoff,eef8b78 (layout of 41a60b1),tbm_slice,sign-off (whole; make signoff on a clean checkout),18.3,0.0,9.6,0,0,12658.9,SIGNOFF PASS: 27 passed (lock N/A in the clone and passed in an --only lock run); power 102.0 mW; IR 0.657% VDD and 0.638% VSS; DRC on 48 of 240 windows; 73368 cells (runs/tbm_slice/signoff.rst)
release_signoff,eef8b78 (layout of 41a60b1),tbm_top,sign-off (whole; make signoff on a clean checkout),7.0,0.0,10.0,0,0,10861.2,SIGNOFF PASS: 29 passed; DRC on 516 of 2580 windows; power 848.7 mW; IR 1.48% VDD and 1.71% VSS; IR share 2.14% and 2.35%; flat timing fails (hold -4.1 ps at FF on cap1_frame[10]) and the other project checks pass; 72830 cells (runs/tbm_top/signoff.rst)
align_ff,12b3153 with measured delay buffers ahead of each slice clk pin (not committed),tbm_top,flat timing (extracted),-50.4,-27276.8,9.9,0,,,the tree stage's wire estimates put the top's registers 45 ps later than extraction did; five or six BUFx6f per slice; slices 9 to 23 ps behind the top at FF and 65 ps at SS; inputs miss setup at SS; skew 123.6 ps (runs/tbm_top/flat_timing.rst)
hold_gaps,12b3153 with gaps padded beside the input ports' registers before hold repair at the tree stage (not committed),tbm_top,flat timing (extracted),18.2,0.0,-5.3,0,,,cap1_frame[94] had 141.0 ps of setup and 15.6 ps of hold in the top; -14.4 ps against the tightened port minimum delays that the ECO repair aimed at (runs/tbm_top/flat_timing.rst)
density_50,12b3153 with place_density 0.50 (not committed),tbm_top,flat timing (extracted),19.5,0.0,-5.3,0,,,func hold +3.8 ps; the miss moves to scan_in[34] in the shift mode (runs/tbm_top/flat_timing.rst)
eco_port_hold,a153892,tbm_top,flat timing (extracted),21.5,0.0,1.8,0,0,,second hold round on the extracted wires in the ECO stage; 2290 hold cells; flat PASS (func hold +6.5 ps at rec_tready and shift +1.8 ps at scan_in[33]); skew 76.8 ps at SS; slice budgets PASS (least 2.2 ps); top final report setup +5.0 and hold +18.3 ps (runs/tbm_top/flat_timing.rst)
release_1_0,a153892,tbm_slice,sign-off (whole; make signoff on a clean checkout),18.3,0.0,9.6,0,0,12659,SIGNOFF PASS: 28 passed (lock included); power 102.0 mW; IR 0.657% VDD and 0.638% VSS; DRC on 48 of 240 windows; layout as in release_signoff (runs/tbm_slice/signoff.rst)
release_1_0,a153892,tbm_top,sign-off (whole; make signoff on a clean checkout),3.8,0.0,16.8,0,0,10996.6,SIGNOFF PASS: 29 passed; setup at cap0_frame[64]; DRC on 516 of 2580 windows; power 848.9 mW; IR 1.48% VDD and 1.71% VSS; 75120 cells; flat timing PASS (setup +21.5; hold +6.5 func and +1.8 shift at FF; skew 76.8 ps); slice budgets PASS; all 11 project checks pass; make handoff 45 of 45 views (runs/tbm_top/signoff.rst)
release_1_0_bars,ab91c06 (build files of a153892),tbm_slice,sign-off (whole; make signoff --release on a clean checkout),18.3,0.0,9.6,0,0,12659,SIGNOFF PASS with the release bars: 29 passed (record included); every figure as in release_1_0 (runs/tbm_slice/signoff.rst)
release_1_0_bars,ab91c06 (build files of a153892),tbm_top,sign-off (whole; make signoff --release on a clean checkout),3.8,0.0,16.8,0,0,10996.6,SIGNOFF PASS with the release bars: 30 passed (record included); all 11 project checks pass with the figures of release_1_0; make handoff 45 of 45 views (runs/tbm_top/signoff.rst)
slice_drc_draws,a153892,tbm_slice,sign-off drc only (seeds 1 to 23),,,,,0,,23 further DRC window draws on the build of release_1_0 each pass; with seed 0 they cover 228 of 240 windows; the 12 not drawn lie over memory macros (runs/tbm_slice/signoff.rst)
top_drc_draws,ab91c06 (build files of a153892),tbm_top,sign-off drc only (seeds 1 and 2),,,,,0,,2 further DRC window draws on the build of release_1_0_bars both pass; with seed 0 they cover 984 of 2580 windows; 1154 of the 1596 not drawn lie inside slice outlines (runs/tbm_top/signoff.rst)
top_drc_draws_10,ab91c06 (build files of a153892),tbm_top,sign-off drc only (seeds 1 to 10),,,,,0,,10 further DRC window draws on the build of release_1_0_bars each pass (seeds 8 to 10 first stopped on a full disk and were run again); with seed 0 they cover 1891 of 2580 windows; of the 689 not drawn 539 lie inside slice outlines and 150 outside them (runs/tbm_top/signoff.rst)
top_drc_draws_13,ab91c06 (build files of a153892),tbm_top,sign-off drc only (seeds 11 to 13),,,,,0,,3 more DRC window draws on the same build each pass; with seed 0 and seeds 1 to 13 they cover 2072 of 2580 windows; of the 508 not drawn 402 lie inside slice outlines and 106 outside them (runs/tbm_top/signoff.rst)
repaired_1,4c32f4f,tbm_slice,ECO (stopped),-10.7,,5.9,0,,,first layout of the repaired RTL; the ECO stage stopped on output port rec_data[89] among its hold endpoints; setup before the ECO on u_wdone.queue_row to w_skip (runs/tbm_top/repaired_rtl_layout.rst)
repaired_2,55291ec,tbm_slice,final,22.7,0.0,10.0,0,0,,ECO puts a port's delay cells on its driving net; slice 196.78 um wide
repaired_2,55291ec,tbm_top,final (router check failed),,,,0,1,,M8 VDD and VSS straps 0.06 um apart at the south edge from the grid generator's repair of a 1.43 um strip below row 1
repaired_3,866ec1c,tbm_top,final,11.2,0.0,12.5,0,0,,row 1 at 1.89 um; flat timing FAIL (-7.0 setup rec_tdata; -13.4 hold rec_tready at FF); slice budgets FAIL on 3 pins
repaired_4,e483bd5 (build files),tbm_top,final,6.6,0.0,17.4,0,0,,two delay buffers ahead of each slice clk pin; flat timing PASS (+14.8 setup; +1.0 hold at FF); slice budgets FAIL (credit -4.5; scan_in -30.3)
repaired_5,ce4b304,tbm_slice,final,5.2,0.0,9.8,0,0,,slice against the widened budgets; its registers' mean clock arrival about 90 ps later
repaired_5,ce4b304,tbm_top,final,-1.4,-1.4,9.6,0,0,,cap0_frame[215] after the second hold round's cells
repaired_6,72093aa,tbm_top,final,11.1,0.0,9.6,0,0,,hold cells step down again after the second hold round; flat timing FAIL (hold -1.9 at FF on rec_tready)
repaired_7,f41443e,tbm_top,final,8.0,0.0,9.6,0,0,,step down against port delays tightened by 15 ps; flat timing FAIL (hold -2.1 at FF on rec_tready); slice budgets FAIL (credit -0.1 slice 4 shift)
repaired_8,f41443e with credit_out_max 540,tbm_top,final,10.5,0.0,6.1,0,0,,scratch build: slice +21.1; slice budgets PASS; flat timing FAIL (hold -8.6 at FF on rec_tready into main_two) (runs/tbm_top/repaired_rtl_layout.rst)
repaired_9,f41443e with a scratch ECO,tbm_top,sign-off slack and electrical only,-15.2,,,,,,hold cells stepped down under 30 ps of setup in two passes and slew repaired after the second hold round; the same misses as release_1_1 (runs/tbm_top/repaired_rtl_layout.rst)
release_1_1,f41443e,tbm_slice,sign-off (whole; make -j2 signoff on a clean checkout),8.3,0.0,9.8,0,0,12655,SIGNOFF PASS: 28 passed; power 102.9 mW; IR 0.657% VDD and 0.638% VSS; DRC on 48 of 240 windows (runs/tbm_slice/signoff.rst)
release_1_1,f41443e,tbm_top,sign-off (whole; make -j2 signoff on a clean checkout),-15.5,-15.5,9.9,0,0,10612,"SIGNOFF FAIL: 27 passed; slack (cap1_frame[403]) and electrical (scan_en slew 361 ps at 4 router pins) fail; power 854.8 mW; IR 1.49% VDD and 1.77% VSS; 72231 cells; flat timing FAIL (setup +7.2; hold -2.1 at FF on rec_tready; skew 88.2 ps); slice budgets FAIL (credit -0.1); equivalence, scan shift on final netlists, four-state, floorplan and IR share PASS (runs/tbm_top/signoff.rst)"
repaired_scratch_step_up,f41443e with a scratch ECO,tbm_top,final,-17.2,,9.6,0,0,,hold cells on input paths stepped up one size; a shared cell cost rec_tready into skid_valid its setup; dropped (runs/tbm_top/repaired_rtl_layout.rst)
awpop_slice_1,966f572,tbm_slice,final,-115.2,-32136.5,9.9,,0,,mended engine for popping AW words; the ECO padded hold only; worst paths into engine 0's W-done pointer flops over long routed nets (runs/tbm_top/routed_timing_extraction.rst)
extraction_trial_1,d0e3dae on the slice of release_1_1,tbm_top,clock tree (stopped),-600.5,-119386.9,37.0,,,,scan_en given an input delay against clk was timed into the ring_clk registers under the crossings' bound; dropped (runs/tbm_top/routed_timing_extraction.rst)
extraction_trial_2,6b554b8 on the slice of release_1_1,tbm_top,final,3.7,0.0,3.2,0,0,10652,scratch build; ECO and final on sign-off's extraction and scan_en free in the flow; sign-off --only slack and electrical: setup +1.7 ps and hold +6.7 ps (func) and +0.8 ps (shift) at FF and worst slew 288.8 ps (runs/tbm_top/routed_timing_extraction.rst)
awpop_top_1,6b554b8,tbm_top,final,14.1,0.0,17.7,0,0,10581,on the slice of awpop_slice_1; flat input hold +9.7 ps at FF; slice budgets FAIL (rec_valid -8.6 ps and ring_rst_n -24.8 ps) (runs/tbm_top/routed_timing_extraction.rst)
slice_eco_setup_1,966f572 with a scratch ECO,tbm_slice,final,-10.4,,25.5,,0,,one setup round on extracted wires with cell moves and buffering (read -20.0 ps before routing) (runs/tbm_top/routed_timing_extraction.rst)
slice_eco_setup_2,966f572 with a scratch ECO,tbm_slice,final,-31.7,-1119.0,9.3,,0,,a second unrestricted round read +0.2 ps before routing (runs/tbm_top/routed_timing_extraction.rst)
awpop_slice_2,4e325be,tbm_slice,final,2.7,0.0,8.5,,0,,budgets moved; -194.3 ps before the ECO; setup rounds by sizes and swaps: -0.8 (estimated) then -5.5 and +2.7 ps routed (runs/tbm_top/routed_timing_extraction.rst)
awpop_top_2,4e325be,tbm_top,final,8.4,0.0,16.3,0,0,10854,flat setup -11.4 ps on a capture input; flat skew 113.3 ps; slice budgets FAIL (scan_in[3] of slice 3 -10.2 ps in shift) (runs/tbm_top/routed_timing_extraction.rst)
awpop_top_3,4bf9f07,tbm_top,final,14.5,0.0,16.1,0,0,10749,port hold margins 20 and 8 ps; flat setup +7.2 ps and hold +8.5 ps; slice budgets PASS; flat skew 122.6 ps FAIL (outer rows' clk pins 55 ps behind) (runs/tbm_top/routed_timing_extraction.rst)
awpop_top_4,df8d4d0,tbm_top,final,14.5,0.0,16.1,0,0,10749,slice clk pins evened by one delay buffer; flat setup +11.0 ps and hold +8.5 ps (+12.3 ps on inputs); skew 83.2 ps at SS and 67.5 ps at FF; slice budgets PASS with 26.6 ps least (runs/tbm_top/routed_timing_extraction.rst)
release_1_2,0bfc072,tbm_slice,sign-off (whole; make -k signoff on a clean clone),13.7,0.0,2.6,0,0,12585,SIGNOFF FAIL: 26 passed; ir stopped on a VDD feed point off the straps of the 113.40 um outline (VSS 0.638%) and clocks read 75.7 ps at TT on five clock pins of engine 0's entry flops; power 102.2 mW; coverage 99.45% and 98.35%; mutants 100% and 90% (runs/tbm_top/routed_timing_extraction.rst)
release_1_2,0bfc072,tbm_top,final (sign-off not run),3.6,0.0,15.1,0,0,10889,"make -k skipped the top's sign-off after the slice's failed; flat timing FAIL (setup -0.8 ps on rec_tready into skid_two; hold +10.0 ps; skew 88.0 and 76.4 ps); slice budgets PASS (32.3 ps least); equivalence, scan shift (4 and 38 chains), four-state and floorplan checks PASS; 74468 cells (runs/tbm_top/routed_timing_extraction.rst)"
top_eco_margin_trial,0bfc072 with a scratch ECO,tbm_top,final,6.7,0.0,15.1,0,0,,ECO setup repair with 10 ps in hand and port paths padded to the step-down margin only; flat setup -1.7 ps on rec_tready; dropped (runs/tbm_top/routed_timing_extraction.rst)
top_hb_barred_trial,25b4b80 on the slice of 0bfc072,tbm_top,final,17.5,0.0,17.1,0,0,,HB delay cells barred outside hold repair; flat setup +13.0 ps and hold +10.0 ps; skew 93.8 ps; slice budgets PASS (28.6 ps least) (runs/tbm_top/routed_timing_extraction.rst)
release_1_3,b12832f,tbm_slice,sign-off (whole; clean clone),12.6,0.0,2.3,0,0,12585,SIGNOFF PASS: 27 passed; worst clock slew 54.0 ps at TT; power 102.2 mW; IR 0.683% VDD and 0.638% VSS; coverage 99.45% and 98.35%; mutants 100% and 90% (runs/tbm_slice/signoff.rst)
release_1_3,b12832f,tbm_top,sign-off (stopped; clean clone),17.0,0.0,18.7,0,0,10557,no verdict: the sign-off's process was killed out of memory before ir (VSS) routing levels and goals reported; electrical FAIL (cap1_valid and scan_out[28] without a port buffer) and 25 checks PASS; 849 mW; IR 1.52% VDD; the ten project checks PASS (flat setup +12.7 ps and hold +10.0 ps; skew 85.8 ps; budgets 28.6 ps least); hand-off 45 views (runs/tbm_top/signoff.rst)
top_port_buffers_1,b12832f with port buffers in the working build,tbm_top,final,8.9,0.0,18.6,0,0,10534,three ports buffered at the tree; flat hold -1.5 ps at FF in shift from scan_in[33] into a feed register whose hold no stage repaired; dropped (runs/tbm_top/signoff.rst)
top_port_buffers_2,b3630f3 in the working build,tbm_top,final,23.0,0.0,18.0,0,0,10547,scan ports' hold repaired in the flow; flat setup +12.7 ps and hold +10.0 ps (inputs +17.6 and +10.5 ps); skew 78.8 ps; slice budgets PASS with 22.2 ps least; hand-off 45 views; sign-off --only electrical PASS (worst slew 307.0 ps) and slack PASS (setup +21.0 ps and hold +18.0 ps); top equivalence and scan shift (38 chains) and four-state and floorplan checks PASS; clocks PASS (41.2 ps of clock slew at TT) (runs/tbm_top/signoff.rst)
release_1_4,5b55a68 (design of b3630f3),tbm_slice,sign-off (whole; clean clone),12.6,0.0,2.3,0,0,12585,SIGNOFF PASS: 27 passed; every figure as in release_1_3; worst clock slew 54.0 ps at TT; power 102.2 mW; IR 0.683% VDD and 0.638% VSS; coverage 99.45% and 98.35%; mutants 100% and 90% (runs/tbm_slice/signoff.rst)
release_1_4,5b55a68 (design of b3630f3),tbm_top,sign-off (whole; clean clone),21.0,0.0,18.0,0,0,10547,SIGNOFF PASS: 28 passed; worst slew 307.0 ps; clock slew 41.2 ps at TT; 849.2 mW; IR 1.518% VDD and 1.735% VSS (IR share 2.20% and 2.37% of 3%); coverage 97.19% and 96.33%; mutants 28 of 30 and 18 of 20; the ten project checks PASS (flat setup +12.7 ps and hold +10.0 ps; skew 78.8 ps; budgets 22.2 ps least); hand-off 45 views (runs/tbm_top/signoff.rst)
