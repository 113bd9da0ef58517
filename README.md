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

The design is signed off: run release_1_4 gave `SIGNOFF PASS` at the slice
(27 checks) and at the top (28 checks, the slice's report among them), and
the project's ten checks and the IR share check passed.

Every figure below is from run release_1_4, a clean clone of commit
5b55a68 built and judged at eight threads with the commands of
`make signoff`, step by step (runs/tbm_top/signoff.rst).
Its design and flow are those of commit b3630f3, and the RTL is frozen at
commit 966f572; the commits after b3630f3 change documents and run records
only.
`runs/runs.csv` lists the run, and `runs/signoff.csv` holds the sign-off
command's record of both levels from it.
CI (`.ci/run`, which runs `make -j2 ci`) passed on a clean clone of
b3630f3 in 42 minutes.
The memory macros have only a typical timing view, so every figure that
crosses a macro is an estimate with the sign-off's 10% derate.

| target | limit | release_1_4 |
|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | sign-off: slice +12.6 ps, top +21.0 ps (the flow's own timing +1.7 ps and +23.0 ps); flat over both levels +12.7 ps, inputs +17.6 ps |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | sign-off at FF: slice +2.3 ps, top +18.0 ps; flat +10.0 ps inside the slices and +10.5 ps on the inputs, both modes |
| slew, capacitance, fanout, port buffers | sign-off limits | slice worst slew 286.8 ps, top 307.0 ps (`load_slew18842/A`), against 320 ps; no port without a buffer |
| clock slew at the tree's pins | 60 ps at TT | slice 54.0 ps, top 41.2 ps |
| main-clock skew across both levels | 120 ps | 78.8 ps at SS, 69.7 ps at FF (`make flat-timing`) |
| capture input and credit output delay, west edge | 380 ps | in the top's SDC, counted from the mean clock arrival at the block's registers (integration notes, Clocks); flat input setup +17.6 ps |
| record stream delays, east edge | 475 ps | in the top's SDC; flat output setup +105.0 ps |
| ring in and out, south edge | 1.8 ns of 4 ns | in the top's SDC; met in flat timing |
| slice port budgets in all eight contexts | every context inside its budget | pass on all 38,244 contexts, 22.2 ps least (`rec_ready`, slice 0, SS) |
| channels between slices | plain, at most 12 um | 11.88 um between rows, 10.36 um between the columns (floorplan check) |
| slice utilization | 62% | 62% sizes the core at the floorplan; 63.5% of the core at detailed placement |
| slice outline rule w >= 1.59 h + 13.6 | holds | 196.61 x 113.40 um against 193.91 |
| outline goals | slice 23,000 um2, top 256,000 um2 | 22,296 and 251,019 um2 (sign-off `goals`) |
| SLVT share | <= 25% of cells | slice 13.91%, top 0% (`scripts/vt_mix.py`) |
| routing layers | slice M1 to M6; top to M7, M8 and M9 power | as required (sign-off `routing` at both levels) |
| router violations, DRC, LVS | 0 | router 0 at both levels; sign-off DRC (on its draws of 48 and 516 windows) and LVS pass at both levels |
| static IR drop, 3% per rail | slice 1.0%, top 2.0% | slice 0.68% VDD and 0.64% VSS, top 1.52% VDD and 1.74% VSS; summed 2.20% VDD and 2.37% VSS (`make ir-share`) |
| scan shift through every chain | every chain shifts | 4 slice chains and 38 top chains on the final netlists (`scripts/scan_shift.py`) |
| equivalence and four-state checks | pass | both levels, RTL to placed to final netlist, and the four-state check pass |
| slice throughput (`bench_frames_per_kcycle`) | >= 1000 | 1000 |
| top throughput | >= 2000 | 2000 (sign-off bench, workload run) |
| frame latency, capture port to slice input register | 4 cycles | 16 cycles from a last response beat at the capture port to `rec_tvalid` for every slice and port, which is 4 to the slice input register, 8 in the slice and 4 in the merge (top bench, latency run) |
| record latency, last response beat to slice output | 10 cycles | 8 |
| coverage, lines and branches | 90% | slice 99.45% and 98.35%, top 97.19% and 96.33% |
| mutants | 85% of all, 70% in control | slice 100% and 90%, survivors 92 and 108; top 28 of 30 and 18 of 20, survivors 13, 26, 92 and 105 |
| power at TT with the workload's activity | | slice 102.2 mW, module 849.2 mW (each slice counted at its own 102.2 mW; estimates, since the memories' power is assumed) |
| cells | about 36,000 a slice, 32,000 top, 320,000 in all | slice 53,354 synthesized and 72,938 routed; top 36,807 synthesized and 71,153 routed |

## Closed and open

Both levels are signed off in run release_1_4 (above), and
`signoff/pending` is empty.
The figures of this README are from that run.

Closed:

* The specification, the interface document, the review table, the test
  plan and the integration notes, with the slice budgets' derivation, the
  pin order, the hand-off views and the port timing reference (each
  clock's mean arrival at the block's registers, per corner).
* The two Murphi models (`make model`, five runs each under five minutes),
  each failing on the plan's original faults; the pipeline model has AWs
  that allocate nothing and the W-done head that is dropped after one
  cycle, and fails on the old port with a wrong signature.
* The RTL of both levels with the repairs since release 1.0, each with a
  bench case that failed before it and passes after it: an AW whose word
  does not allocate (`alloc` clear, or `pop` set) counts as a lost write of
  its row, so its W-done is discarded in W-pointer order, a popping AW first
  pops as its word says, and no W-done waits for a write that is never
  allocated or lands on another write (slice run `overflow`); steering holds
  back every B while a queued W-done owes lost W-dones or an engine's W-done
  port is full or was full in the cycle before (run `early_w`); the beat in
  the steering register when its engine is disabled completes (run
  `enable_reload`); the ring head ends a packet at a gap in valid on both
  paths (top run `gaps`); the top stores only the 443 frame bits that a
  slice reads and drives the AW and AR cache, prot and qos pins of the
  slices low (unit bench `tb_frame_pins`).
* The Python reference model, the slice and top testbenches, the unit
  testbenches, coverage, and the reset runs from random start states.
* Synthesis, constraints for the func and shift modes, the top's layout SDC
  with `scan_en` free and the scan ports' hold repaired, and the flow of
  both levels from synthesis through placement, scan, clock tree, routing,
  ECO, fill and GDS, with the slice's abstract and its SS, TT and FF timing
  views, each written in a session of its own corner from an SDC without
  input drivers.
* Routed timing on sign-off's extraction: both levels' ECO stages and the
  top's final step read parasitics extracted from the DEF as sign-off
  extracts them, the slice's ECO repairs slew, setup and hold in rounds on
  them while every clocked cell stays as the tree left it, and the top's
  ECO evens the slices' `clk` pins on them
  (runs/tbm_top/routed_timing_extraction.rst).
  The release 1.1 misses (top setup on `cap1_frame[403]`, slew at the
  router's scan enables, flat hold on `rec_tready` and the credit budget
  of slice 4) are met in release_1_4.
* Port buffers at the top: after the repairs of its tree, global-route and
  ECO stages, every port that lacks its own buffer, delay cell or inverter
  gets one.
* The floorplan: the channels between slice rows are 11.88 um, row 1 stands
  so low that no strip of the core's grid is left below it, and the
  floorplan check measures every channel between slices.
* Scan shift: `make signoff` shifts every chain of both levels' final
  netlists, after the clock tree, hold repair and ECO.
* The hand-off views: `make -k handoff` wrote and read back all 45 views of
  both levels, the pin order and the flat timing reports in run
  release_1_4.
* No script or patch of an earlier ECO or metal change is kept outside the
  flow: the ECO stages of both levels are part of `make final-slice` and
  `make final-top`.

Open, and weaknesses that stand:

* Thin margins at the top: its worst slew is 307.0 ps against the 320 ps
  limit at SS (`load_slew18842/A`), and its sign-off setup +21.0 ps
  (`cap1_frame[456]` into the capture register).
* Thin margins: the slice's sign-off hold at FF is +2.3 ps (`frame_data[380]`
  against the frame input's early budget), and its setup +12.6 ps. The slice
  closes at +1.7 ps of setup in the flow's own timing, and only through its
  ECO rounds, because its placement of engine 0's W-done port and entry
  flops leaves long routed nets there (-194 ps before the ECO). The flow
  times the func mode only; the slice's timing views are written in func,
  so the top's own sign-off does not time the scan chains through the
  slices in shift, while flat timing and the slice budget check do.
* The top's tree builder and its routed evening step balance the slices'
  `clk` pins on the router's own estimates of the long wires to the outer
  rows, which sign-off's extraction reads about 55 ps slower; the ECO then
  moves each slice's delay buffers by one whole buffer (about 22 ps at SS),
  so the pins stay up to half a buffer apart.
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
* Mutants: the slice's survivors are 92 (the ring bridge's hold of write
  data) and 108 (a request store's read enable stuck at 1). The slice's
  skip-count case sits on write row 11 of each engine, the row that the
  sign-off's mutant of the count's bit 4 changes; the other rows' bit 4 is
  exercised only by the 32-write case of one id.
  The top's survivors 13 and 26 are proved equal at the ring node's ports
  (`make mutant-proofs`), 92 is caught only by the ring bridge's unit bench,
  and 105 is the record counter's bit 27.
  Bit 27 of a slice's record counter needs 2^27 records and is not
  reachable in a bench run. The request-store proof assumes that both copies
  start from one state, memory contents included.
* The pipeline model with two ids and both AW words does not finish in
  five minutes and runs with one id; the model does not hold Bs back for a
  full W-done port, so the frame-path deadlock itself is not reproduced
  there.
* Size: at two engines a slice is about 53,400 synthesized cells against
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
  run again since.
* The slice's IR feed points are generated from the routed top's M7
  landings (`make slice-sources`) and must be generated again whenever the
  slice outline moves.
* The sign-off's `lock` check found no locked limits beside the release
  clone and did not apply; the project's `signoff/*.limits.toml` are
  compared with the locked ones by CI's `lock` run.
* Found while testing the popping AW and not changed: an AR word that sets
  `pop` pops the read row in the RTL, while the engine section says that an
  AR its word does not allocate leaves the row unchanged, and the reference
  model ignores `pop` in an AR word; an AW word with `merge_resp` and no
  `pop` changes the write row's response in the RTL, which the model
  ignores. The model refuses a popping AW whose pop would meet a W-done of
  the same frame, and `merge_resp` in a popping AW word. The bench does not
  reach the count after the tail at its limit of 15 when a popping AW pops
  the tail entry, nor a popping AW that takes the tail entry's W-done from
  the queue.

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
| `make pictures` | the layout pictures of both levels |
| `make final-slice`, `make final-top` | the layout of each level to GDS |

`build/` holds every built file and is never committed.
