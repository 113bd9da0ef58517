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
The layouts are those of commits 91fac32 (slice, the same layout as 2d99d41)
and 58acedd (top).
`runs/signoff.csv` holds each level's figures as `signoff run --record`
wrote them (slice from its whole run at 91fac32, top from its whole run at
95f92b7).
The whole CI run (`.ci/run`) on a clean checkout of 58acedd passed in 36
minutes.
The memory macros have only a typical timing view, so every figure that
crosses a macro is an estimate with the sign-off's 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | sign-off: slice +61.2 ps, top +2.4 ps (42 of 42 items at each level); flat over both levels +20.7 ps | slice_signoff_record, top_eco_hold_cells, top_flat_eco; sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | sign-off: slice +9.4 ps, top +16.2 ps; flat +3.4 ps (FF, `rec_tready`) | as above |
| main-clock skew across both levels | 120 ps | 80.4 ps at SS | top_flat_eco, `scripts/clock_skew.py` |
| capture input and credit output delay, west edge | 380 ps | in the top's SDC, counted from the mean clock arrival; met in the top's sign-off slack and flat | top_eco_hold_cells |
| record stream delays, east edge | 475 ps | in the top's SDC; met in sign-off and flat | top_eco_hold_cells |
| ring in and out, south edge | 1.8 ns of 4 ns | in the top's SDC; met in sign-off and flat | top_eco_hold_cells |
| slice utilization | 62% | 63.6% of the core (cells, taps and macros) at placement | `scripts/check_floorplan.py`, clean CI flow |
| slice outline rule w >= 1.59 h + 13.6 | holds | 196.40 x 113.67 um against 194.34 | as above |
| SLVT share | <= 25% of cells | slice 7.9%, top 0% | clean CI flow, `scripts/vt_mix.py` |
| routing layers | slice M1 to M6; top to M7, M8 and M9 power | as required; sign-off `routing` passes at both levels | `scripts/check_floorplan.py`; whole runs |
| router violations, DRC | 0 | router 0 at both levels; sign-off DRC and LVS pass at both levels | slice_signoff_record, top_signoff_whole_record |
| slice throughput (`bench_frames_per_kcycle`) | >= 1000 | 1000 | slice bench, workload run |
| top throughput | >= 2000 | 2000 | top bench, workload run |
| frame latency, capture port to slice input register | 4 cycles | 16 cycles from a last response beat at the capture port to `rec_tvalid` for every slice and port, which is 4 to the slice input register, 8 in the slice and 4 in the merge | top bench, latency run |
| record latency, last response beat to slice output | 10 cycles | 8 | slice bench, latency run |
| coverage, lines and branches | 90% | slice 98.7% and 97.6%, top 96.5% and 95.4% | `signoff --only coverage` in the CI run of 58acedd |
| mutants | 85% of all, 70% in control | slice 30 of 30 and 18 of 20, top 28 of 30 and 18 of 20 | `signoff --only mutants` in the CI run of 58acedd |
| static IR drop, 3% per rail | slice 1.0%, top 2.0% | slice 0.804% VDD and 0.996% VSS (own check, see below); top 1.21% VDD and 1.54% VSS; sum 2.01% and 2.54% | `make ir-slice`, `make ir-share`; top's whole sign-off run |
| power at TT with the workload's activity | | 427 mW for the module, each slice copy counted at 49.3 mW (estimate) | top's whole sign-off run |
| cells | about 36,000 a slice, 32,000 top, 320,000 in all | slice 53,498 synthesized and 73,615 routed; top 37,814 synthesized and 75,071 routed; about 664,000 routed in all | clean CI flow, top_eco_hold_cells |

## Closed and open

The RTL is frozen at commit de1d943.
The README was last brought up to date at the commit that changed it last.

Closed:

* The specification, the interface document, the review table (every
  finding of the plan's review and of its second review, with its fix and
  covering run), the test plan and the integration notes.
* The two Murphi models (`make model`), both passing on the settled rules
  and each failing on the plan's original fault.
* The RTL of both levels, the Python reference model, the slice and top
  testbenches (every run passes in Verilator and in the four-state
  simulator), the unit testbenches, and coverage at both levels.
* Synthesis, constraints for the func and shift modes, and the flow of both
  levels from synthesis through placement, scan, clock tree, routing, ECO,
  fill and GDS, with the slice's abstract and its SS, TT and FF timing
  views; flat timing over both levels with its skew check; equivalence of
  each level's last netlist with its RTL; the four-state check; the scan
  shift check; the slice's own IR check fed at the M7 landings; the IR share
  check.
* The slice's whole sign-off run (runs/tbm_slice/signoff.rst, run
  slice_signoff_open): `SIGNOFF OPEN`, every check passing except power and
  IR, which the command cannot run on this slice (below).
* The top's whole sign-off run on commit 95f92b7 (runs/tbm_top/signoff.rst)
  passed 27 checks, IR and LVS among them, and failed setup by 3.4 ps at two
  capture inputs and the levels check.
  The ECO stage of commit 58acedd mends the setup miss, and the sign-off
  slack check passes on its layout.
* Top IR drop, with M8 straps of 2.0 um at 6.4 um and M9 at 10 um, and the
  IR share across both levels.

Open:

* Tool: power and static IR drop of the slice in the sign-off command.
  The specification's macro power names `fakeregfile_64x64`, which the slice
  at two engines does not contain (its ID tables are 128 deep), and the
  command stops with an error on a listed macro that the layout lacks
  (signoff/pending).
  The project's own check (`make ir-slice`) stands in: 49.3 mW at TT with the
  sign-off workload's activity and the specification's macro figures, and a
  worst drop of 0.996% on VSS fed at the 338 landing points of each rail
  (0.651% fed along the whole M6 pins).
  That check runs in the place-and-route tool, whose solver spreads a
  macro's current over its supply bars; OpenROAD's own solver, which draws
  it at one node a bar, read 2.06% on the same inputs (tools/README.rst).
  The margin is therefore thin and rests on that model.
  The top counts each slice copy at 49.3 mW.
* The top's levels check is open, because it reads the slice's `OPEN`
  verdict (`--only levels` after the slice's last whole run), so the top
  cannot sign off while the slice's power and IR cannot run.
* The layout of commit 58acedd was checked in one `--only` run of the
  sign-off command (run top_eco_signoff_only): equiv, gatesim, lvs, grid,
  macros, power, electrical, parasitics, slack, corners, placement, ir and
  routing passed.
  Its DRC had not finished after 1 h 43 min, with the machine shared, and the
  run was stopped, so DRC has not been run on this layout; it passed on the
  layout before the ECO, which resized 558 hold cells in place.
  The constraint audit (sdc, constrained, exceptions, clocks) passed on the
  layout before its ECO and was not run again.
* Flat hold at FF has 3.4 ps in hand, on `rec_tready` into the record
  merge, because the top's registers sit 19 ps behind the slices' at FF
  (runs/tbm_top/clock_tree_alignment.rst).
* Mutants: of the top's survivors, two in the ring node are proved equal
  at the node's ports and one (the bridge's repeated register access) is
  different there and killed by the bridge's unit bench, but no slice or
  top bench can see it; bit 27 of a slice's record counter needs 2^27
  records and is not reachable in a bench run (run record "Top mutants").
  Of the slice's two survivors, the ring bridge's is proved equal with at
  least one `clk` edge in each ring cycle, and the request store's rests on
  reasoning, its proof unfinished (run record "Slice mutants").
* Size: at two engines a slice is about 53,500 synthesized cells against the
  36,000 estimate, with 80 macros in the module instead of 144.
  Two engines is the count nearest the estimate; at four a slice was 88,000
  cells.
  At two engines a frame with beats on all four id channels takes two cycles.
* The engine's W-done skip path meets timing at the slice only with SLVT
  cells (7.9% of the slice's cells).

The design is not signed off.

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
| `make slice-budgets` | every slice pin of the routed top against the slice's port budgets (fails at present, see runs/tbm_top/flat_timing.rst) |
| `make pin-order` | the top's pins by edge, layer and position, from its final DEF |
| `make final-slice`, `make final-top` | the layout of each level to GDS |

`build/` holds every built file and is never committed.
