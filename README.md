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

Release 1.1 is the design as built from commit f41443e, after the RTL
repairs to the W-done port, the write tracker's B ordering, the engine's
beat at a disable, the ring head's gaps and the stored frame width, and the
floorplan's channel widths.
One clean `make -j2 -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`
of that commit (run release_1_1) rebuilt both levels from synthesis to GDS,
ran the sign-off command at each level and then the project's checks, in
3 h 25 min.
It gave `SIGNOFF PASS` at `tbm_slice` (28 checks) and `SIGNOFF FAIL` at `tbm_top`
(27 passed), whose setup missed by 15.5 ps on a capture input and whose slew
missed at four scan-enable pins of the router, and two project checks
missed by a few picoseconds: flat hold at FF on `rec_tready` (-2.1 ps) and
the credit output's late budget in slice 4's context (-0.1 ps).
All four stand in `signoff/pending`, so the design is not signed off.
Under `make -j2` the checks' own make calls rebuilt some slice and top
stages beside the flow; the rebuilds came out identical (runs/tbm_top/signoff.rst),
and `make signoff` now runs its steps in order.
Under `make -j2` the IR share ran before the two reports existed and
failed on the missing file; it was run again by hand in the same checkout
after both runs (`make ir-share`), and `make signoff` now runs it after them.
Later commits change documents, records, tests and the order of the checks
in `mk/signoff.mk`; the files that the layouts are built from are those of
f41443e.
The figures of release 1.0 (commit a153892, signed off) stay in
`runs/runs.csv`; they describe the RTL before the repairs.

Each figure names the run in `runs/runs.csv` that produced it, or the
check that printed it.
The whole CI run (`.ci/run`) passed on a clean checkout of 465dbc3 in 34 minutes; its build files are those of f41443e.
The memory macros have only a typical timing view, so every figure that
crosses a macro is an estimate with the sign-off's 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | sign-off: slice +8.3 ps (`frame_data[403]` into the decoder), top **-15.5 ps** (`cap1_frame[403]` into the capture register), a miss, where the flow's own extraction read +8.0 ps; flat over both levels +7.2 ps (capture input) | release_1_1 |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | sign-off: slice +9.8 ps, top +9.9 ps; flat over both levels **-2.1 ps** at FF in both modes (`rec_tready` into the record merge's skid register), a miss | release_1_1 |
| main-clock skew across both levels | 120 ps | 88.2 ps at SS, 60.9 ps at FF | release_1_1, `scripts/clock_skew.py` |
| capture input and credit output delay, west edge | 380 ps | in the top's SDC, counted from the mean clock arrival at the block's registers (integration notes, Clocks); met in the top's sign-off and in flat timing | release_1_1 |
| record stream delays, east edge | 475 ps | in the top's SDC; outputs met in sign-off and flat timing; `rec_tready` met in sign-off, flat hold missed by 2.1 ps | release_1_1 |
| ring in and out, south edge | 1.8 ns of 4 ns | in the top's SDC; met in sign-off and flat timing | release_1_1 |
| slice port budgets in all eight contexts | every context inside its budget | **fails** on one of 38,244 contexts: `frame_credit` late by 0.1 ps (slice 4, SS, shift); next least margin 5.8 ps (`rec_ready`, slice 0) | `make slice-budgets` in release_1_1 |
| channels between slices | plain, at most 12 um | 11.88 um between rows, 10.20 um between the columns; measured by the floorplan check | release_1_1, `scripts/check_floorplan.py` |
| slice utilization | 62% | 62% sizes the core at the floorplan; 63.5% of the core at detailed placement | release_1_1, `scripts/check_floorplan.py` |
| slice outline rule w >= 1.59 h + 13.6 | holds | 196.78 x 113.67 um against 194.34 | as above |
| outline goals | slice 23,000 um2, top 256,000 um2 | 22,368 and 251,247 um2; sign-off `goals` passes at both levels | release_1_1 |
| SLVT share | <= 25% of cells | slice 12.10%, top 0% | release_1_1, `scripts/vt_mix.py` |
| routing layers | slice M1 to M6; top to M7, M8 and M9 power | as required; sign-off `routing` passes at both levels | release_1_1 |
| router violations, DRC, LVS | 0 | router 0 at both levels; sign-off DRC passes on the slice's 48 of 240 windows and on the top's 516 of 2580; LVS passes at both levels | release_1_1 |
| scan shift through every chain | every chain shifts | 4 slice chains and 38 top chains (the slices' included) on each level's final netlist | release_1_1, `scripts/scan_shift.py` |
| slice throughput (`bench_frames_per_kcycle`) | >= 1000 | 1000 | slice bench, workload run |
| top throughput | >= 2000 | 2000 | top bench, workload run |
| frame latency, capture port to slice input register | 4 cycles | 16 cycles from a last response beat at the capture port to `rec_tvalid` for every slice and port, which is 4 to the slice input register, 8 in the slice and 4 in the merge | top bench, latency run |
| record latency, last response beat to slice output | 10 cycles | 8 | slice bench, latency run |
| coverage, lines and branches | 90% | slice 99.5% and 98.3%, top 96.4% and 95.3% | release_1_1 |
| mutants | 85% of all, 70% in control | slice 100% and 90%, top 28 of 30 and 15 of 20; the bench of 465dbc3 kills three more of them (18 of 20 in a mutant check on a653995, runs/tbm_top/mutants.rst) | release_1_1 |
| static IR drop, 3% per rail | slice 1.0%, top 2.0% | slice 0.657% VDD and 0.638% VSS; top 1.49% VDD and 1.77% VSS; sum 2.15% and 2.41% | release_1_1, `make ir-share` |
| power at TT with the workload's activity | | slice 102.9 mW; module 854.8 mW, each slice copy at its own 102.9 mW | release_1_1 |
| cells | about 36,000 a slice, 32,000 top, 320,000 in all | slice 53,937 synthesized and 73,223 routed; top 36,815 synthesized and 72,231 routed; about 658,000 routed in all | release_1_1 |

## Closed and open

Release 1.1 is not signed off: both levels' sign-off runs gave `SIGNOFF PASS` at the slice and `SIGNOFF FAIL` at the top, on its setup (-15.5 ps) and slew (361 ps against 320 ps on four scan-enable pins of the router),
and nine of the eleven project checks pass (equivalence of each level's
last netlist with its RTL, scan shift on both final netlists, the four-state
check at both levels, the floorplan checks at both levels and the IR share per rail),
while flat timing and the slice budgets each miss by a few picoseconds.
Release 1.0 (commit a153892) was signed off on the RTL before the repairs.

The RTL is frozen at commit e51f514.
The README was last brought up to date at the commit that changed it last.

Closed:

* The specification, the interface document, the review table, the test
  plan and the integration notes, with the slice budgets' derivation, the
  pin order, the hand-off views and the port timing reference (each
  clock's mean arrival at the block's registers, per corner).
* The two Murphi models (`make model`, five runs each under five minutes),
  each failing on the plan's original faults; the pipeline model now has
  AWs that allocate nothing and the W-done head that is dropped after one
  cycle, and fails on the old port with a wrong signature.
* The RTL of both levels with the repairs of this release, each with a
  bench case that failed before it and passes after it: an AW whose word
  does not allocate counts as a lost write, so its W-done is discarded in
  W-pointer order and no W-done waits for a write that is never allocated
  (slice run `overflow`); steering holds back every B while a queued W-done
  owes lost W-dones or an engine's W-done port is full or was full in the
  cycle before (run `early_w`); the beat in the steering register when its
  engine is disabled completes (run `enable_reload`); the ring head ends a
  packet at a gap in valid on both paths (top run `gaps`); the top stores
  only the 443 frame bits that a slice reads and drives the AW and AR
  cache, prot and qos pins of the slices low (unit bench `tb_frame_pins`).
* The Python reference model, the slice and top testbenches, the unit
  testbenches, coverage, and the reset runs from random start states.
* Synthesis, constraints for the func and shift modes, and the flow of both
  levels from synthesis through placement, scan, clock tree, routing, ECO,
  fill and GDS, with the slice's abstract and its SS, TT and FF timing
  views, each written in a session of its own corner.
* The floorplan: the channels between slice rows are 11.88 um (they were
  12.15 um), row 1 stands so low that no strip of the core's grid is left
  below it, and the floorplan check measures every channel between slices.
* Scan shift: `make signoff` shifts every chain of both levels' final
  netlists, after the clock tree, hold repair and ECO.
* The slice: `SIGNOFF PASS` in run release_1_1, power, IR, DRC and the
  constraint audit included (runs/tbm_slice/signoff.rst).
* The layout of the repaired RTL, its failed runs and their fixes
  (runs/tbm_top/repaired_rtl_layout.rst).

Open, and weaknesses that stand:

* Flat hold at FF misses by 2.1 ps on `rec_tready` into the record merge's
  skid registers, and the credit output's late budget by 0.1 ps in slice 4's
  context (`signoff/pending`). The `rec_tready` path has +17.1 ps of setup
  at SS and +9.6 ps of hold at FF in the top's own timing, so one more hold
  cell does not fit; a slice at the release's credit budget passes every
  slice context but leaves flat hold at -8.6 ps. The window is set by the
  clock tree's insertion (about 880 ps at SS and 500 ps at FF, each paying
  the 5% derate), and a tree that moves the merge's registers towards the
  mean is not tried.
* Thin margins: slice setup +8.3 ps at SS, top setup +8.0 ps in the flow's own timing and -15.5 ps in the sign-off's, flat
  setup +7.2 ps on a capture input.
  The flow times the func mode only; the slice's timing views are written
  in func, so the top's own sign-off does not time the scan chains through
  the slices in shift, while flat timing and the slice budget check do.
* The steering's B hold is conservative: every B waits while any engine's
  W-done port is full, not only its own engine's. The workload runs keep
  1,000 and 2,000 frames a kcycle, but heavy W-done back-pressure stalls
  the frame path more often. A B whose own engine's W-done queue stays full
  still loses its signature, as the interface document states.
* The W-done head's one-cycle wait delays the discard of a late W-done, so
  a B whose own W-done was in time can find a discard still owed and get
  `sig_lost` (found by the pipeline model; the engine section states it).
  The deadlock past 31 owed discards that the W-done repair also covers was
  not reached on the RTL before the repair with legal traffic; the slice
  run `overflow` takes a row past 31 on the repaired RTL.
* Mutants: the slice's skip-count case sits on write row 11 of each engine,
  the row that the sign-off's mutant of the count's bit 4 changes; the
  other rows' bit 4 is exercised only by the 32-write case of one id.
  The top's survivors 13 and 26 are proved equal at the ring node's ports (`make mutant-proofs`), 92 is caught only by the ring bridge's unit bench, and 105 is the record counter's bit 27.
  Bit 27 of a slice's record counter needs 2^27 records and is not
  reachable in a bench run. The request-store proof assumes that both copies
  start from one state, memory contents included.
* The pipeline model with two ids and both AW words does not finish in
  five minutes and runs with one id; the model does not hold Bs back for a
  full W-done port, so the frame-path deadlock itself is not reproduced
  there.
* Size: at two engines a slice is about 53,900 synthesized cells against
  the 36,000 estimate, with 80 macros in the module instead of 144.
  Two engines is the count nearest the estimate; at four a slice was 88,000
  cells.
  At two engines a frame with beats on all four id channels takes two
  cycles.
* The bump plan registers the 40 um bump arrays to the slices' centres, which
  puts pads of opposite rails 21.1 um apart (5 um between 16 um pads), closer
  than the 26 um of the earlier plan (runs/tbm_top/ir_bumps.rst).
* The sign-off's DRC draws a sample of windows (48 of the slice's 240,
  516 of the top's 2,580); shapes outside them are not checked.
  The further draws of release 1.0 (228 of the slice's 240 windows and
  2,072 of the top's 2,580, `make drc-draws-slice` and
  `make drc-draws-top`) were on the layout before the repairs and were not
  run again on release 1.1.
* The hand-off views (`make handoff`) were not built for release 1.1: a `make handoff` started while the top's sign-off ran was stopped (runs/tbm_top/signoff.rst).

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
