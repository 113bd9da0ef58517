# Porthmadog-TBM

Porthmadog-TBM is the AXI4 transaction-level bus monitor of the emulator
module ASIC, on ASAP7 at 1.05 GHz.
The processor array sends one 512-bit capture frame per monitored bus and
design cycle on two credit-based ports.
The monitor routes each frame by its bus tag to one of eight identical monitor
slices, follows every transaction there in microcoded match engines, and
merges the finished 128-bit records into one 256-bit AXI4-Stream toward the
trace memory controller.
Configuration and microcode reach the slices over a register ring on its own
clock.
The slice (`tbm_slice`) is hardened once and placed eight times in the top
(`tbm_top`).

![The routed top with its eight slices](runs/tbm_top/tbm_top.png)

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports
and registers is in [doc/interface.rst](doc/interface.rst), and the plan's
review is in [doc/design_review.rst](doc/design_review.rst).
The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst).

## Targets and results

Each figure names the run in `runs/runs.csv` that produced it, or the
check that printed it, and the commit it was built from.
The layouts are those of commit 5a62059 for the slice (feed points of
e8e83d7) and commit 5e977be for the top; later commits changed documents,
records and checks only.
`runs/signoff.csv` holds each level's figures as `signoff run --record`
wrote them (slice from its whole run on this layout, top from its whole run
at 95f92b7, an earlier layout).
The whole CI run (`.ci/run`) on a clean checkout of 084b71f passed in 33
minutes.
The memory macros have only a typical timing view, so every figure that
crosses a macro is an estimate with the sign-off's 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | sign-off: slice +31.6 ps, top +3.6 ps (capture input `cap0_frame[11]`); flat over both levels +20.4 ps | slice_signoff_pass, top_signoff_layout, top_flat_rebuilt |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | sign-off: slice +6.2 ps, top +18.1 ps; flat +2.3 ps (FF, `rec_tready`) | as above |
| main-clock skew across both levels | 120 ps | 75.3 ps at SS, 63.8 ps at FF | top_flat_rebuilt, `scripts/clock_skew.py` |
| capture input and credit output delay, west edge | 380 ps | in the top's SDC, counted from the mean clock arrival; met in the top's sign-off slack and flat | top_signoff_layout, top_flat_rebuilt |
| record stream delays, east edge | 475 ps | in the top's SDC; met in sign-off and flat | as above |
| ring in and out, south edge | 1.8 ns of 4 ns | in the top's SDC; met in sign-off and flat | as above |
| slice port budgets in all eight contexts | every context inside its budget | least margin 16.2 ps (`rec_ready`, slice 4, SS) | `make slice-budgets`, top_flat_rebuilt |
| slice utilization | 62% | 62% sizes the core at the floorplan; 69.6% of the core (cells and macros) after routing | slice_signoff_pass, `scripts/check_floorplan.py` |
| slice outline rule w >= 1.59 h + 13.6 | holds | 196.40 x 113.67 um against 194.34 | as above |
| outline goals | slice 23,000 um2, top 256,000 um2 | 22,324.6 and 250,562.5 um2 | slice_signoff_pass; top final report |
| SLVT share | <= 25% of cells | slice 12.1%, top 0% | clean CI flow, `scripts/vt_mix.py` |
| routing layers | slice M1 to M6; top to M7, M8 and M9 power | as required; sign-off `routing` passes at both levels | slice_signoff_pass, top_signoff_layout |
| router violations, DRC | 0 | router 0 at both levels; sign-off DRC passes on the slice's 48 drawn windows and fails on the top's (10,710 markers at the slices' macro supply vias); LVS passes at both levels | slice_signoff_pass, top_signoff_whole_drc |
| slice throughput (`bench_frames_per_kcycle`) | >= 1000 | 1000 | slice bench, workload run |
| top throughput | >= 2000 | 2000 | top bench, workload run |
| frame latency, capture port to slice input register | 4 cycles | 16 cycles from a last response beat at the capture port to `rec_tvalid` for every slice and port, which is 4 to the slice input register, 8 in the slice and 4 in the merge | top bench, latency run |
| record latency, last response beat to slice output | 10 cycles | 8 | slice bench, latency run |
| coverage, lines and branches | 90% | slice 98.7% and 97.6%, top 96.5% and 95.4% | `signoff --only coverage` in CI |
| mutants | 85% of all, 70% in control | slice 100% and 90%, top 28 of 30 and 18 of 20 | `signoff --only mutants` in CI |
| static IR drop, 3% per rail | slice 1.0%, top 2.0% | slice 0.658% VDD and 0.584% VSS; top 1.48% VDD and 1.71% VSS; sum 2.14% and 2.29% | slice_signoff_pass, top_signoff_power, `make ir-share` |
| power at TT with the workload's activity | | slice 102.0 mW; module 849.4 mW, each slice copy at its own 102.0 mW | slice_signoff_pass, top_signoff_power |
| cells | about 36,000 a slice, 32,000 top, 320,000 in all | slice 53,498 synthesized and 73,822 routed; top 37,814 synthesized and 75,133 routed; about 666,000 routed in all | slice_ir_dense, top_slice_delay |

## Closed and open

The RTL is frozen at commit de1d943.
The README was last brought up to date at the commit that changed it last.

Closed:

* The specification, the interface document, the review table, the test
  plan and the integration notes, with the slice budgets' derivation, the
  pin order and the hand-off views.
* The two Murphi models (`make model`), both passing on the settled rules
  and each failing on the plan's original fault.
* The RTL of both levels, the Python reference model, the slice and top
  testbenches (every run passes in Verilator and in the four-state
  simulator), the unit testbenches, coverage, and the reset runs from random
  start states on RTL and netlists (`make resets-random`).
* Synthesis, constraints for the func and shift modes, and the flow of both
  levels from synthesis through placement, scan, clock tree, routing, ECO,
  fill and GDS, with the slice's abstract and its SS, TT and FF timing
  views; flat timing over both levels with its skew check and path groups;
  the slice budget check on every slice pin of the routed top; equivalence
  of each level's last netlist with its RTL; the four-state check; the scan
  shift check; the IR share check; the hand-off views (`make handoff`).
* The slice: `SIGNOFF PASS` in its whole run on its final layout
  (runs/tbm_slice/signoff.rst, run slice_signoff_pass), power and IR
  included, after the grid was made denser over the macros and the top's
  landings twice as close (runs/tbm_slice/ir_grid.rst).
* The top's layout checks on its final layout (run top_signoff_layout):
  size, structure, equiv, rtl, gatesim, crossings, placement, grid, lvs,
  electrical, parasitics, slack (42 of 42), corners, macros, routing and the
  constraint audit (sdc, constrained, exceptions, clocks) all pass
  (`signoff run --only`, 19 checks, 92 min).
* The top's power, IR and levels checks with each slice copy at the slice's
  own sign-off power (run top_signoff_power): power 849.4 mW, IR 1.48% on VDD and 1.71% on VSS, and the levels check reading the slice's `PASS` (runs/tbm_top/ir_bumps.rst).
* Mutant survivors: proofs of equality at the ring node's ports for two top
  survivors and the slice's bridge survivor (`make mutant-proofs`), and a
  unit-bench check that kills the third top survivor (run records "Top
  mutants" and "Slice mutants").

Open:

* The top's whole sign-off run on its final layout (`signoff run
  signoff/tbm_top.toml -j 6 --record`, started at commit 24894e1) passed
  every check that it reached before the session ended (lock, size,
  structure, design, equiv, rtl, bench, coverage, gatesim, parasitics,
  electrical, slack, corners, placement, mutants) and failed DRC on 516 of
  the die's 2580 windows: 10,522 markers of M4.W.3 and 188 of M4.S.2, all at
  the slices' macros (signoff/pending, runs/tbm_top/signoff.rst).
  The likely cause is the M4 landing of each via between a macro's M4 supply bar and the new M5
  straps over the macros is 96 nm tall, an even multiple of M4's minimum
  width.
  The slice's own run drew 48 of its 240 windows and passed DRC, so the same
  shapes are in the slice although its verdict is `PASS`; the slice's macro
  grid must be mended and both levels run again.
  The run was stopped there, so its constraint audit, power, IR and levels
  were not reached; they passed on the same layout in the `--only` runs above.
* Flat hold at FF has 2.3 ps in hand, on `rec_tready` into the record merge
  (runs/tbm_top/flat_timing.rst).
* Mutants: the slice's request-store survivor rests on reasoning, its proof
  unfinished; the top's bridge survivor is killed only by the bridge's unit
  bench, which the sign-off's mutant check does not run; bit 27 of a slice's
  record counter needs 2^27 records and is not reachable in a bench run.
* Size: at two engines a slice is about 53,500 synthesized cells against the
  36,000 estimate, with 80 macros in the module instead of 144.
  Two engines is the count nearest the estimate; at four a slice was 88,000
  cells.
  At two engines a frame with beats on all four id channels takes two cycles.
* The bump plan registers the 40 um bump arrays to the slices' centres, which
  puts pads of opposite rails 21.1 um apart (5 um between 16 um pads), closer
  than the 26 um of the earlier plan (runs/tbm_top/ir_bumps.rst).

The design is not signed off: the slice says `SIGNOFF PASS`, but the top's
DRC fails on shapes inside the slices, and the top has no whole passing run.

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, OpenROAD, KLayout, Verilator and
the ASAP7 platform of OpenROAD-flow-scripts, and the sign-off command
`signoff`, which judges every level and is not part of this repository.
Only `SIGNOFF PASS` from that command counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
flow at full size at both levels, the flow and floorplan checks,
`signoff run --early` on each placed level, and the equivalence of the last
netlist of each level with its RTL.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the project's own checks |
| `make bench-slice`, `make bench-top` | the testbench runs at each level |
| `make model` | the Murphi models (outside CI) |
| `make flat-timing` | setup and hold over both levels with extracted parasitics |
| `make slice-budgets` | every slice pin of the routed top against the slice's port budgets |
| `make budgets-slice-routed` | the slice's budgets widened where the routed top's contexts keep less than 20 ps |
| `make slice-sources`, `make top-bumps` | the feed points of the slice's and the top's IR runs, from the routed top's landings and the bump plan |
| `make ir-share` | both levels' sign-off IR figures added per rail against 3% |
| `make handoff` | the hand-off views of both levels and the flat timing reports |
| `make mutant-proofs` | the proofs that the named mutant survivors equal the original at their module's ports |
| `make resets-random` | the reset runs from random start states |
| `make pin-order` | the top's pins by edge, layer and position, from its final DEF |
| `make final-slice`, `make final-top` | the layout of each level to GDS |

`build/` holds every built file and is never committed.
