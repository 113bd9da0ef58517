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
The figures of the routed layouts come from OpenROAD's extraction in the
flow; the sign-off command has not completed a whole run on either level
(see below).
The memory macros have only a typical timing view, so every figure that
crosses a macro is an estimate with the sign-off's 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | slice +51.5 ps, top +19.0 ps (each level's own extraction); flat over both levels +28.6 ps | slice from the clean CI flow at 77b8200, top at 2f8ab44; flat: top_flat_hold_margin (dda7413) |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | slice +10.0 ps (FF), top +18.3 ps, flat +1.8 ps | as above |
| main-clock skew across both levels | 120 ps | 76.4 ps at SS | top_flat_hold_margin (dda7413), `scripts/clock_skew.py` |
| capture input and credit output delay, west edge | 380 ps | in the top's SDC, counted from the mean clock arrival; met flat | top_flat_hold_margin |
| record stream delays, east edge | 475 ps | in the top's SDC; met flat | top_flat_hold_margin |
| ring in and out, south edge | 1.8 ns of 4 ns | in the top's SDC; met flat | top_flat_hold_margin |
| slice utilization | 62% | 64.0% of the core (cells, taps and macros) at placement | clean CI flow, 9b050d2 |
| slice outline rule w >= 1.59 h + 13.6 | holds | 196.40 x 113.67 um against 194.34 | clean CI flow, 9b050d2 |
| SLVT share | <= 25% of cells | slice 7.2%, top 0% | clean CI flow at 77b8200, `scripts/vt_mix.py` |
| routing layers | slice M1 to M6; top to M7, M8 and M9 power | as required | `scripts/check_floorplan.py` in the clean CI flow |
| router violations | 0 | slice 0, top 0 | clean CI flow at 77b8200 and 2f8ab44 |
| slice throughput (`bench_frames_per_kcycle`) | >= 1000 | 1000 | slice bench, workload run |
| top throughput | >= 2000 | 2000 | top bench, workload run |
| frame latency, capture port to slice input register | 4 cycles | 16 cycles from a last response beat at the capture port to `rec_tvalid` for every slice and port, which is 4 to the slice input register, 8 in the slice and 4 in the merge | top bench, latency run |
| record latency, last response beat to slice output | 10 cycles | 8 | slice bench, latency run |
| coverage, lines and branches | 90% | slice 98.4% and 97.1%, top 95.1% and 94.2% | `signoff --only coverage`, RTL at de1d943 |
| mutants | 26 of 30, and 14 of 20 in control | slice 27 of 30 and 17 of 20; top 26 of 30 and 15 of 20 | `signoff --only mutants` |
| static IR drop | 1.0% slice, 2.0% top | not measured (see open items) | |
| cells | about 36,000 a slice, 32,000 top, 320,000 in all | slice 53,498 synthesized and 73,794 routed; top 74,384 routed; about 665,000 routed in all | clean CI flow at 77b8200 and 2f8ab44 |

## Closed and open

The RTL is frozen at commit de1d943.
The figures above come from the commits named with them; the README was
last brought up to date at the commit that changed it last.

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
  last netlist with its RTL; the four-state check; the scan shift check.

Open:

* No whole sign-off run has ended on either level.
  The slice's first whole run (runs/tbm_slice/signoff.rst) passed
  placement, size, design, coverage, grid, bench, macros, lvs, electrical,
  parasitics, corners, slack, gatesim, drc, routing and mutants; it failed
  structure, crossings, equiv and rtl, which have since been answered in its
  configuration but not run again whole, and the machine's memory stopped it
  before the rest had reported.
  The top's whole run failed LVS on the mirrored slice rows of its GDS
  (runs/tbm_top/gds_mirrored_slices.rst); the merge is mended, and LVS has
  not been run again.
* The early run of the top finds 144 record-merge register inputs without a
  timing arc: the slice's timing view holds its reserved record bits 127:119
  constant, so the top's registers behind them are timed by nothing
  (signoff/pending).
* Flat hold on the slice's latest views missed by 0.8 ps at FF on one
  capture input (cap0_frame[12]); the cure is a top tree aimed at the
  slices' mean register arrival rather than their insertion delay.
* Power and static IR drop of the slice: the specification's macro power
  names `fakeregfile_64x64`, which the slice at two engines does not
  contain, and the run stops with an error (signoff/pending).
  The top's IR run therefore has no slice power either.
* Size: at two engines a slice is about 53,500 synthesized cells against the
  36,000 estimate, with 80 macros in the module instead of 144.
  Two engines is the count nearest the estimate; at four a slice was 88,000
  cells.
  At two engines a frame with beats on all four id channels takes two cycles.
* The flat timing and skew figures come from a top built before the last
  changes to the scan swap and the slice's macro places, and have not been
  run again.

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
