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

Release 1.0 is the design as built from commit a153892: both levels signed
off and every project check passed in one clean `make signoff` of that
commit (run release_1_0), and `make handoff` wrote all 45 hand-off views
from the same clean checkout.
A second clean `make signoff`, with the sign-off command's release bars
(`SIGNOFF_FLAGS=--release`, under which nothing may stay open and the
figures must match `runs/signoff.csv`), on commit ab91c06 (run
release_1_0_bars) gave `SIGNOFF PASS` at both levels, every project check
and all 45 views again, with the same figures.
Later commits change documents, records and verification scripts; the
files that the layouts are built from are those of a153892.

Each figure names the run in `runs/runs.csv` that produced it, or the
check that printed it.
The figures come from one `make -k signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record` on a clean checkout of commit a153892, which rebuilt
both levels from synthesis to GDS, ran the sign-off command at each level
and then the project's eleven checks, in 3 h 28 min, and exited 0.
`runs/signoff.csv` holds both levels' figures as that run recorded them.
The whole CI run (`.ci/run`) passed on a clean checkout of 70a110b (26
minutes), whose build files are those of a153892.
The memory macros have only a typical timing view, so every figure that
crosses a macro is an estimate with the sign-off's 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | sign-off: slice +18.3 ps (`frame_data[427]` into the decoder), top +3.8 ps (`cap0_frame[64]` into the capture register); flat over both levels +21.5 ps | release_1_0 |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | sign-off: slice +9.6 ps, top +16.8 ps; flat over both levels +6.5 ps in func (`rec_tready`) and +1.8 ps in shift (`scan_in[33]`), at FF | release_1_0 |
| main-clock skew across both levels | 120 ps | 76.8 ps at SS, 64.5 ps at FF | release_1_0, `scripts/clock_skew.py` |
| capture input and credit output delay, west edge | 380 ps | in the top's SDC, counted from the mean clock arrival; met in the top's sign-off and in flat timing | release_1_0 |
| record stream delays, east edge | 475 ps | in the top's SDC; met in sign-off and flat timing | release_1_0 |
| ring in and out, south edge | 1.8 ns of 4 ns | in the top's SDC; met in sign-off and flat timing | release_1_0 |
| slice port budgets in all eight contexts | every context inside its budget | passes on 38,244 contexts; least margin 2.2 ps (`frame_credit`, slice 4, SS, shift) | `make slice-budgets` in release_1_0 |
| slice utilization | 62% | 62% sizes the core at the floorplan; 63.6% of the core at detailed placement | release_1_0, `scripts/check_floorplan.py` |
| slice outline rule w >= 1.59 h + 13.6 | holds | 196.40 x 113.67 um against 194.34 | as above |
| outline goals | slice 23,000 um2, top 256,000 um2 | 22,325 and 250,563 um2; sign-off `goals` passes at both levels | release_1_0 |
| SLVT share | <= 25% of cells | slice 12.69%, top 0% | release_1_0, `scripts/vt_mix.py` |
| routing layers | slice M1 to M6; top to M7, M8 and M9 power | as required; sign-off `routing` passes at both levels | release_1_0 |
| router violations, DRC, LVS | 0 | router 0 at both levels; sign-off DRC passes on the slice's 48 of 240 windows and on the top's 516 of 2580; LVS passes at both levels | release_1_0 |
| slice throughput (`bench_frames_per_kcycle`) | >= 1000 | 1000 | slice bench, workload run |
| top throughput | >= 2000 | 2000 | top bench, workload run |
| frame latency, capture port to slice input register | 4 cycles | 16 cycles from a last response beat at the capture port to `rec_tvalid` for every slice and port, which is 4 to the slice input register, 8 in the slice and 4 in the merge | top bench, latency run |
| record latency, last response beat to slice output | 10 cycles | 8 | slice bench, latency run |
| coverage, lines and branches | 90% | slice 98.7% and 97.6%, top 96.5% and 95.4% | release_1_0 |
| mutants | 85% of all, 70% in control | slice 100% and 90%, top 28 of 30 and 18 of 20 | release_1_0 |
| static IR drop, 3% per rail | slice 1.0%, top 2.0% | slice 0.657% VDD and 0.638% VSS; top 1.48% VDD and 1.71% VSS; sum 2.14% and 2.35% | release_1_0, `make ir-share` |
| power at TT with the workload's activity | | slice 102.0 mW; module 848.9 mW, each slice copy at its own 102.0 mW | release_1_0 |
| cells | about 36,000 a slice, 32,000 top, 320,000 in all | slice 53,498 synthesized and 73,368 routed; top 37,814 synthesized and 75,120 routed; about 662,000 routed in all | release_1_0 |

## Closed and open

The design is signed off and closed at release 1.0: the clean `make
signoff` of run release_1_0 gave `SIGNOFF PASS` at `tbm_slice` (28 checks)
and at `tbm_top` (29 checks), run release_1_0_bars repeated it with the
release bars (29 and 30 checks, the record comparison included), and all
eleven project checks passed in both: flat
timing and skew over both levels, the slice budgets on all eight contexts,
equivalence of each level's last netlist with its RTL, scan shift, the
four-state check, the floorplan checks and the IR share.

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
  views, each written in a session of its own corner.
* The slice: `SIGNOFF PASS`, power, IR, DRC and the constraint audit
  included (runs/tbm_slice/ir_grid.rst, runs/tbm_slice/signoff.rst).
* The top: `SIGNOFF PASS`, DRC, LVS, power, IR and the constraint audit
  included, with the levels check reading the slice's `PASS` on the same
  GDS (runs/tbm_top/signoff.rst).
* Flat hold, which missed by 4.1 ps on the capture inputs in the earlier
  release run (release_signoff, commit eef8b78): the routed wires of the ECO
  stage's hold cells came out faster than its repair estimated, and a second
  hold round on the extracted wires now pads the port paths again
  (runs/tbm_top/flat_timing.rst, with the attempts that did not cure it).
* The hand-off: `make -k handoff` in the clean clone of release_1_0 wrote
  and read back all 45 views (doc/integration.rst).
* Mutant survivors: proofs of equality at the ring node's ports for two top
  survivors and the slice's bridge survivor, a proof over one clock step of
  the engine for the slice's request-store survivor (`make mutant-proofs`),
  and a unit-bench check that kills the third top survivor (run records
  "Top mutants" and "Slice mutants").

Open, and weaknesses that stand:

* Thin margins: the top's setup is +3.8 ps at SS on the capture inputs,
  flat hold in the shift mode +1.8 ps on `scan_in[33]`, and the credit
  output's late budget keeps 2.2 ps in slice 4's context.
  The flow times the func mode only, in which the scan inputs are false
  paths, so no repair pads the scan inputs' hold; what they have comes from
  placement.
  The slice's timing views are written in the func mode, so the top's own
  sign-off does not time the scan chains through the slices in shift; flat
  timing and the slice budget check do.
* Mutants: the top's bridge survivor is killed only by the bridge's unit
  bench, which the sign-off's mutant check does not run; bit 27 of a slice's
  record counter needs 2^27 records and is not reachable in a bench run.
  The request-store proof assumes that both copies start from one state,
  memory contents included.
* Size: at two engines a slice is about 53,500 synthesized cells against the
  36,000 estimate, with 80 macros in the module instead of 144.
  Two engines is the count nearest the estimate; at four a slice was 88,000
  cells.
  At two engines a frame with beats on all four id channels takes two cycles.
* The bump plan registers the 40 um bump arrays to the slices' centres, which
  puts pads of opposite rails 21.1 um apart (5 um between 16 um pads), closer
  than the 26 um of the earlier plan (runs/tbm_top/ir_bumps.rst).
* The sign-off's DRC draws a sample of windows (48 of the slice's 240, 516 of
  the top's 2580); shapes outside them are not checked, as the slice's macro
  vias showed before they were mended.
  On the slice, 23 further draws (`make drc-draws-slice`, run
  slice_drc_draws) all passed and brought the windows checked to 228 of
  240; the twelve left lie over memory macros.
  On the top, thirteen further draws (`make drc-draws-top`, run
  top_drc_draws_13) all passed and brought it to 2,072 of 2,580; of the
  windows never drawn, 402 lie inside slice outlines, where the slice's
  own DRC covers all but the top's wiring above it, and 106 in the hub
  band, the channels and along the edges, which are not checked.

## Hand-off views

`make handoff` builds both levels to their final layouts if they are not
up to date and collects their views into `build/handoff`: for the slice its
GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and
port budgets; for the top its GDS, LEF abstract, Liberty timing model at SS,
TT and FF, netlist, SPEF and SDC per mode; the flat timing reports of both
modes at SS and FF; and the pin order of the top.
It reads every view back and fails on one that is missing, empty or
unreadable.
doc/integration.rst lists each view, what it is and what built it, and marks
the figures that rest on the memories' typical-only model as estimates.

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
| `make drc-draws-slice`, `make drc-draws-top` | each level's DRC on further window draws, and the windows that all draws have covered |
| `make resets-random` | the reset runs from random start states |
| `make pin-order` | the top's pins by edge, layer and position, from its final DEF |
| `make final-slice`, `make final-top` | the layout of each level to GDS |

`build/` holds every built file and is never committed.
