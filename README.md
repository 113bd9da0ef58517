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
The layouts are those of commits 2d99d41 (slice) and f7818c3 (top); later
commits change no flow input of either level except the top's GDS merge
(64be562).
The whole CI run (`.ci/run`) on a clean checkout of 4f831c8 passed in 43
minutes.
The memory macros have only a typical timing view, so every figure that
crosses a macro is an estimate with the sign-off's 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | slice +61.2 ps, top +12.5 ps (each level's own extraction); flat over both levels +12.6 ps; sign-off slack passes at both levels (42 of 42 items) | slice_port_buffer, top_slew_margin, top_flat_slew_margin; sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | slice +10.0 ps (FF), top +18.7 ps, flat +10.0 ps | as above |
| main-clock skew across both levels | 120 ps | 78.7 ps at SS | top_flat_slew_margin, `scripts/clock_skew.py` |
| capture input and credit output delay, west edge | 380 ps | in the top's SDC, counted from the mean clock arrival; met flat and in the top's sign-off slack | top_flat_slew_margin |
| record stream delays, east edge | 475 ps | in the top's SDC; met flat | top_flat_slew_margin |
| ring in and out, south edge | 1.8 ns of 4 ns | in the top's SDC; met flat | top_flat_slew_margin |
| slice utilization | 62% | 63.6% of the core (cells, taps and macros) at placement | `scripts/check_floorplan.py`, clean CI flow at eef9aa8 |
| slice outline rule w >= 1.59 h + 13.6 | holds | 196.40 x 113.67 um against 194.34 | as above |
| SLVT share | <= 25% of cells | slice 7.9%, top 0% | clean CI flow at eef9aa8, `scripts/vt_mix.py` |
| routing layers | slice M1 to M6; top to M7, M8 and M9 power | as required | `scripts/check_floorplan.py` |
| router violations | 0 | slice 0, top 0 | clean CI flow at eef9aa8 |
| slice throughput (`bench_frames_per_kcycle`) | >= 1000 | 1000 | slice bench, workload run |
| top throughput | >= 2000 | 2000 | top bench, workload run |
| frame latency, capture port to slice input register | 4 cycles | 16 cycles from a last response beat at the capture port to `rec_tvalid` for every slice and port, which is 4 to the slice input register, 8 in the slice and 4 in the merge | top bench, latency run |
| record latency, last response beat to slice output | 10 cycles | 8 | slice bench, latency run |
| coverage, lines and branches | 90% | slice 98.4% and 97.1%, top 95.1% and 94.2% | `signoff --only coverage` |
| mutants | 85% of all, 70% in control | slice 30 of 30 and 18 of 20, top 27 of 30 and 15 of 20 | `signoff --only mutants` in the clean CI run at 4f831c8 |
| static IR drop, 3% per rail | slice 1.0%, top 2.0% | slice 0.996% (VSS, own check; see below); top 3.32% VDD and 3.94% VSS | `make ir-slice`; top's whole sign-off run |
| cells | about 36,000 a slice, 32,000 top, 320,000 in all | slice 53,498 synthesized and 73,615 routed; top 37,814 synthesized and 71,418 routed; about 660,000 routed in all | clean CI flow at eef9aa8 |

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
  levels from synthesis through placement, scan, clock tree, routing, fill
  and GDS, with the slice's abstract and its SS, TT and FF timing views; flat
  timing over both levels with its skew check; equivalence of each level's
  last netlist with its RTL; the four-state check; the scan shift check; the
  slice's own IR check fed at the M7 landings.

Open:

* The top's first whole sign-off run (commit f7818c3, runs/tbm_top/signoff.rst)
  passed lock, size, design, structure, rtl, equiv, bench, coverage,
  crossings, gatesim, placement, grid, macros, mutants, power, electrical,
  parasitics, corners and slack, and failed two checks.
  LVS found the row 3 and row 4 slices misplaced in the GDS, because the
  merge read the slice's LEF by a relative path and mirrored a dummy
  outline; the merge now uses absolute paths (64be562) and places all eight
  copies as the DEF does, but LVS has not been run again.
  Static IR drop read 3.32% on VDD and 3.94% on VSS against the top's 2.0%.
  The run was stopped before drc, routing, the constraint audit (sdc,
  constrained, exceptions, clocks), levels and record had reported.
* Top IR: the grid's resistive loss sits 45% in the M8 straps and 33% in the
  slices' M6 pins between landings.
  A trial build with the M8 and M9 straps at a 10 um pitch in place of 20 um
  (not committed) read 1.98% on VDD and 2.27% on VSS, with setup +23.2 ps
  and no router violation; halving the M7 pitch as well overflowed global
  routing in the channel between the columns.
  The next step is that M8 and M9 pitch with denser landings over the
  slices only.
* The slice's constraint audit (sdc, constrained, exceptions, clocks) ran
  past its one-hour time-out in the slice's whole run (runs/tbm_slice/signoff.rst);
  the time-outs are now tripled and the audit has not yet reported.
  The slice's electrical and slack checks pass on the rebuilt slice.
  No whole run of the rebuilt slice has been made, so the record check has
  no row.
* The IR share check (`make ir-share`, slice and top drops added per rail
  against 3%) fails while the top's drop stands at 3.9%.
* Top mutants: of the survivors of the top's whole run, the merge node's
  was given a test (4f831c8), two in slice 7's ring bridge are equivalent by
  reasoning, and five (steering grant, record lane turn, W-done skip
  constant and two others) are not yet settled.

* Power and static IR drop of the slice in the sign-off command: the
  specification's macro power names `fakeregfile_64x64`, which the slice at
  two engines does not contain, and both runs stop with an error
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
| `make final-slice`, `make final-top` | the layout of each level to GDS |

`build/` holds every built file and is never committed.
