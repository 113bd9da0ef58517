Top sign-off runs
=================

The first whole run of the top (``signoff run signoff/tbm_top.toml -j 4
--record``) was on the layout of commit f7818c3, with the slice of commit
2d99d41 and each slice copy counted at 49.3 mW.
It was stopped after 2 h 45 min, before drc, routing, the constraint audit
(sdc, constrained, exceptions, clocks), levels and record had reported:

.. code-block:: text

   PASS  lock size design structure rtl equiv bench coverage crossings gatesim
         placement grid macros mutants power electrical parasitics corners slack
   FAIL  lvs   fail gds/cells: 8 cells differ between the GDS and the database: u_slice_2
               (tbm_slice) is not at its place in the GDS ... only the GDS has a tbm_slice
               at 10.176 350.190 um and 3 more
   FAIL  ir    fail drop/VDD: 3.3166 % (at most 2), 23.2 mV at u_slice_0 (108.375, 59.262)
               fail drop/VSS: 3.9354 % (at most 2), 27.5 mV at u_slice_7 (315.351, 58.59)

LVS: the GDS merge passed the slice's LEF by a relative path, which the
reader takes from the DEF's folder, so it drew a dummy macro and mirrored
the row 3 and row 4 slices about its lower edge (``m0 10.176,350.19`` for a
DEF origin that needs ``m0 10.176,463.86``).
The paths are now absolute (commit 64be562), and the merged GDS places all
eight copies as the DEF does.
LVS has not been run again.

IR: the current through every wire segment of the run's VDD solution gives
the grid's resistive loss by layer:

.. code-block:: text

   layer   I2R loss
   M6      4.048 mW   (the slices' pins between the M7 landings, and the top's straps)
   M7      1.343 mW
   M8      5.507 mW
   M9      1.188 mW

The M8 straps, 1.6 um wide at a 20 um pitch, carry 45% of the loss.
Two trial builds outside main followed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - M7 straps at half the pitch (7.4 um), M8 and M9 at 10 um
     - global routing overflowed 313 gcells in the channel between the
       columns at row 2
   * - M8 and M9 at 10 um, M7 as before
     - setup +23.2 ps, hold +18.1 ps, 77,182 cells, no router violation;
       sign-off IR 1.98% on VDD and 2.27% on VSS

The second keeps every bump on a strap of its rail.
It was not committed in this round, because its layout had not been through
CI and the other checks.

Top mutants passed both bars (26 of 30 and 15 of 20 in this run; 27 of 30
and 15 of 20 in the clean CI run of 4f831c8, after the stream run's new
merge-pair check).

Denser M8
---------

Sign-off injects each slice copy's current at the middle of each of its
supply pins, so the current enters the top's grid at the nearest M7 strap
and spreads over M8 from there.
The worst drop sat at the M7 to M8 crossings above the slices' centre line,
and the average drop over the die was under a fifth of the worst.
In trials on the routed top of the 10 um build, only the slices were kept as
loads and the grid was regenerated between runs (each about 3 minutes,
matching that build's 2.27% on VSS):

.. list-table::
   :header-rows: 1

   * - Grid change (M7 as before)
     - Worst VSS drop
   * - M8 and M9 1.6 um at 10 um (the 10 um build)
     - 2.27%
   * - and M7 straps doubled over the slices only
     - 2.16%
   * - M9 2.0 um at 10 um
     - 2.27%
   * - M8 2.0 um at 6.4 um, M9 1.6 um at 10 um
     - 1.54%
   * - both of the last two, and M7 doubled over the slices
     - 1.43%

M8 is held to 2.0 um by the deck's largest width (M8.W.5), and the grid
generator needs a pitch of at least twice the width and spacing, which
gives 6.4 um at a spacing of 1.2 um.
M9 stays at 10 um, so that every bump stands on a strap of its own rail.
The M8 change went into the flow (commit 95f92b7), without the extra M7
straps, which would move the slice's landing points.
The sign-off power and IR checks on its first build (``--only power,ir``,
run ``top_ir_dense_m8``) passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 664 s
         total: 427.4 mW on the run test=workload, mode func, corner TT
   drop/VDD  pass  1.2099 % (at most 2), 8.47 mV at u_slice_0 (108.375, 59.262)
   drop/VSS  pass  1.5421 % (at most 2), 10.8 mV at u_slice_7 (315.351, 58.59)
   fail pending/*: nothing fails under the pending row tbm_top:ir: remove the row

That build's clock tree then needed the changes in the record of the top's
clock tree after the denser grid.
With the slice's own 0.804% on VDD and 0.996% on VSS, ``make ir-share``
reads 2.014% and 2.538% against 3%.

Second whole run
----------------

The second whole run (``signoff run signoff/tbm_top.toml -j 6 --record``,
2 h 0 min) was on the layout of commit 95f92b7 with the slice of commit
91fac32, and every check reported:

.. code-block:: text

   PASS  lock size structure design rtl equiv bench coverage gatesim lvs mutants placement
         power grid crossings macros ir electrical parasitics corners drc exceptions clocks
         constrained sdc routing goals
   FAIL  slack        fail setup/func/SS: -0.003417 ns (at least 0), cap0_frame[135] to
                      u_capture_0.capture_frame[135]$_DFF_P_/D; 2 of 33283 endpoints miss, by 0.005372 ns in all
   FAIL  levels       fail tbm_slice: build/signoff/tbm_slice/report.json says FAIL
   N/A   rebuilt frozen antenna faults record
   SIGNOFF FAIL tbm_top (not signed off): 27 passed; failed: slack, levels

LVS passed on the mended GDS merge, and IR passed at 1.21% on VDD and 1.54%
on VSS, the same as the trial on the first build of that grid.
The DRC deck ran on 516 of the die's 2,580 windows.
Mutants passed at 27 of 30 and 15 of 20, without the stream run's new
sections (28 of 30 and 18 of 20 with them, in the CI runs of the bench).
The run wrote the top's 17 figures to ``runs/signoff.csv``.

The setup miss is two capture inputs, each behind three hold cells
(``HB1xp67``, ``HB4xp67``, ``HB4xp67``, 340 ps at SS).
The flow's own timing had read them 13 ps better.
Setup repair at the ECO stage with a 15 ps margin changed nothing, since every
move it tried was taken back, so the ECO stage now steps each hold cell on a
path under 15 ps of setup down one size, keeping the change only where the
endpoint still has the 15 ps hold margin (commit 58acedd, 558 cells).
On that layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   figures: period_ns=0.9524 setup_slack_ns=0.002359 hold_slack_ns=0.016248

The levels check fails because the slice's last whole run ended in FAIL, on
its record row alone, which that run itself made redundant.

The layout of the ECO stage (commit 58acedd) then went through one ``--only``
run of the layout, timing, power and equivalence checks, beside the slice's
fourth whole run:

.. code-block:: text

   PASS  equiv gatesim lvs grid macros power electrical parasitics slack (42 of 42)
         corners placement ir routing

Its DRC had not reported after 1 h 43 min and the run was stopped, so DRC
was not run on this layout.
The constraint audit was not run again either.

Whole run on the final layout
-----------------------------

A whole run on the layout of commit 5e977be (``signoff run
signoff/tbm_top.toml -j 6 --record``, run ``top_signoff_whole_drc``) passed
every check that it reached in 83 minutes and failed DRC:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2560 s
   PASS  mutants      2 of 2 items passed, 2875 s
   FAIL  drc          3 of 5 items passed, 4961 s
         fail rule/M4.S.2: 188 of 'Min. horizontal spacing between M4 : 40nm' at (130.81, 44.36) in tbm_top ...
         fail rule/M4.W.3: 10522 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (205.15, 238.47) in tbm_top ...
         note: the deck ran on 516 of the die's 2580 windows; --seed draws others

Every M4.W.3 marker is a vertical M4 edge of 96 nm, and the markers stand in
columns at the x positions of the slices' macros in all eight copies.
They are most likely the M4 landings of the vias between each macro's M4 supply bars
(96 nm tall) and the M5 straps that the slice's grid now places over every
macro (commit 5a62059); the top's whole run at 95f92b7, on the earlier slice
grid, passed DRC on as many windows.
The slice's own whole run passed DRC on the 48 of 240 windows that it drew,
none of which caught these shapes.
The run was stopped before its constraint audit, power, IR and levels,
which passed on the same layout in runs ``top_signoff_layout`` and
``top_signoff_power``.
The mend belongs in the slice's macro grid (a via whose M4 landing is not an
even multiple of 24 nm tall, or straps that meet the bars by another rule),
followed by both levels' runs again; it was not tried.

Release run from a clean checkout
---------------------------------

The slice's macro vias were mended in its grid (commit 936ede3,
``runs/tbm_slice/ir_grid.rst``): one row of cuts with 80 nm M4 landings, and
M5 straps kept 0.14 um inside the bars' ends.
``make -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean clone of commit eef8b78 (run ``release_signoff``) then rebuilt both
levels to GDS and ran the sign-off command at each, one after the other.
The slice's run passed (``runs/tbm_slice/signoff.rst``); the top's whole run
took 1 h 43 min:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 2250 s
   PASS  power        4 of 4 items passed, 2461 s
   PASS  slack        42 of 42 items passed, 3156 s
   PASS  ir           2 of 2 items passed, 4471 s
   PASS  drc          3 of 3 items passed, 4643 s
         note: the deck ran on 516 of the die's 2580 windows; --seed draws others
   PASS  levels       build/signoff/tbm_slice/report.json says PASS
   SIGNOFF PASS tbm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run on 5e977be
     - Release run
   * - DRC
     - 10,710 markers (M4.W.3, M4.S.2)
     - none beyond the stock rules, on 516 of 2,580 windows
   * - setup slack (func, SS)
     - +3.6 ps
     - +7.0 ps (``rec_tready`` into the merge's skid register)
   * - hold slack (FF)
     - +18.1 ps
     - +10.0 ps (``cap1_frame[10]`` into the capture register)
   * - power at TT
     - 849.4 mW (run ``top_signoff_power``)
     - 848.7 mW, each slice at its own 102 mW
   * - IR drop, VDD and VSS
     - 1.48% and 1.71% (run ``top_signoff_power``)
     - 1.48% and 1.71% (limit 2.0%)
   * - routed cells
     - 75,133
     - 72,830
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The same capture path that sign-off reads at +10.0 ps misses flat hold by
4.1 ps (``runs/tbm_top/flat_timing.rst``): sign-off times each slice by its
view and counts the inputs from a top register, flat timing from the mean
of all registers.
The project's checks after the two runs are listed in the README; flat
timing failed, and ``make signoff`` stopped its list of checks there, so
the others were run from the same clone by name afterwards.

Release 1.0 run
---------------

The ECO stage's second hold round (commit a153892,
``runs/tbm_top/flat_timing.rst``) changed the top's layout.
``make -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean clone of that commit (run ``release_1_0``) rebuilt both levels to GDS,
ran the sign-off command at each and then the project's checks, in
3 h 28 min; the command exited 0.
The top's whole run took 2 h 1 min:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1369 s
   PASS  slack        42 of 42 items passed, 2015 s
   PASS  sdc          21 of 21 items passed, 5350 s
   PASS  power        4 of 4 items passed, 5652 s
   PASS  lvs          7 of 7 items passed, 6385 s
   PASS  drc          3 of 3 items passed, 6387 s
         note: the deck ran on 516 of the die's 2580 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 6687 s
   PASS  routing      6 of 6 items passed, 7261 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tbm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ...
   flat timing: PASS
   clock skew: PASS
   38244 contexts; slice budgets: PASS
   IR share: PASS
   signoff-checks: all 11 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (eef8b78)
     - Release 1.0 run (a153892)
   * - setup slack (func, SS)
     - +7.0 ps (``rec_tready`` into the merge's skid register)
     - +3.8 ps (``cap0_frame[64]`` into the capture register)
   * - hold slack (FF)
     - +10.0 ps (``cap1_frame[10]``)
     - +16.8 ps (``scan_in[33]`` into the frame trunk, shift)
   * - flat hold (FF)
     - -4.1 ps (``cap1_frame[10]``)
     - +6.5 ps (func, ``rec_tready``), +1.8 ps (shift, ``scan_in[33]``)
   * - power at TT
     - 848.7 mW
     - 848.9 mW
   * - IR drop, VDD and VSS
     - 1.48% and 1.71%
     - 1.48% and 1.71% (limit 2.0%)
   * - routed cells
     - 72,830
     - 75,120
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The second hold round took 3.2 ps of the top's setup slack, on the capture
inputs, whose hold cells it added to.
``make -k handoff`` in the same clone then wrote and read back all 45 views
(``hand-off: 45 views, 45 passed, 0 failed``), the 22 flat timing reports
included.

Release bars run
----------------

``make -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` on a
clean clone of commit ab91c06, whose build files are those of a153892 (run
``release_1_0_bars``), rebuilt both levels to GDS and ran the sign-off
command with the release bars and then the project's checks, in 3 h 4 min;
the command exited 0.
The top's run took 1 h 54 min, and every figure, the project checks'
included, came out as in run ``release_1_0``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1901 s
   PASS  slack        42 of 42 items passed, 2778 s
   PASS  drc          3 of 3 items passed, 4423 s
   PASS  sdc          21 of 21 items passed, 6036 s
   PASS  ir           2 of 2 items passed, 6379 s
   PASS  routing      6 of 6 items passed, 6856 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tbm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ...
   flat timing: PASS
   clock skew: PASS
   38244 contexts; slice budgets: PASS
   IR share: PASS
   signoff-checks: all 11 passed

``make -k handoff`` in the same clone then wrote and read back all 45 views
(``hand-off: 45 views, 45 passed, 0 failed``).

DRC over further window draws
-----------------------------

The top's DRC cuts the die into 2,580 windows (43 by 60, 9.84 by 9.87 um)
and runs the deck on 516 of them, drawn with a preference for windows that
hold more of the top's own signal wires.
Thirteen further draws ran the DRC alone on the build of run
``release_1_0_bars`` (``signoff run signoff/tbm_top.toml --only drc --seed
N``; seed 1 with ``-j 6`` in 55 min, seed 2 with ``-j 12`` in 30 min, seeds
3 and 4 side by side with ``-j 6`` in 47 min, seeds 5 to 13 three at a time
with ``-j 5`` in 56 to 63 min), and ``scripts/drc_windows.py`` read back
which windows each draw had cut and split those never drawn by the slices'
outlines in the top's DEF (``make drc-draws-top`` runs the same commands).
The first run of seeds 8 to 10 stopped when the disk filled (``OSError:
[Errno 28] No space left on device``, each draw leaves 4.8 GB of window
layouts); they were run again once older sign-off folders had been removed.
Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3288 s      (seed 1)
   PASS  drc          3 of 3 items passed, 1806 s      (seed 2)
   PASS  drc          3 of 3 items passed, 2840 s      (seed 3)
   PASS  drc          3 of 3 items passed, 2848 s      (seed 4)
   PASS  drc          3 of 3 items passed, 3471 s      (seed 5)
   PASS  drc          3 of 3 items passed, 3408 s      (seed 6)
   PASS  drc          3 of 3 items passed, 3473 s      (seed 7)
   PASS  drc          3 of 3 items passed, 3372 s      (seed 8)
   PASS  drc          3 of 3 items passed, 3383 s      (seed 9)
   PASS  drc          3 of 3 items passed, 3352 s      (seed 10)
   PASS  drc          3 of 3 items passed, 3717 s      (seed 11)
   PASS  drc          3 of 3 items passed, 3777 s      (seed 12)
   PASS  drc          3 of 3 items passed, 3759 s      (seed 13)
   signoff/tbm_top: 516 windows, 516 not drawn before
   signoff_drc/tbm_top_seed1: 516 windows, 249 not drawn before
   signoff_drc/tbm_top_seed2: 516 windows, 219 not drawn before
   signoff_drc/tbm_top_seed3: 516 windows, 164 not drawn before
   signoff_drc/tbm_top_seed4: 516 windows, 155 not drawn before
   signoff_drc/tbm_top_seed5: 516 windows, 125 not drawn before
   signoff_drc/tbm_top_seed6: 516 windows, 111 not drawn before
   signoff_drc/tbm_top_seed7: 516 windows, 94 not drawn before
   signoff_drc/tbm_top_seed8: 516 windows, 96 not drawn before
   signoff_drc/tbm_top_seed9: 516 windows, 90 not drawn before
   signoff_drc/tbm_top_seed10: 516 windows, 72 not drawn before
   signoff_drc/tbm_top_seed11: 516 windows, 61 not drawn before
   signoff_drc/tbm_top_seed12: 516 windows, 63 not drawn before
   signoff_drc/tbm_top_seed13: 516 windows, 57 not drawn before
   2072 of 2580 windows drawn
   not drawn inside the 8 tbm_slice outlines: 402
   not drawn outside them: 106

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows drawn
     - Not drawn, inside slices
     - Not drawn, outside slices
   * - sign-off's own
     - 516
     - 1,394
     - 670
   * - and seeds 1, 2
     - 984
     - 1,154
     - 442
   * - and seeds 1 to 4
     - 1,303
     - 944
     - 333
   * - and seeds 1 to 7
     - 1,633
     - 730
     - 217
   * - and seeds 1 to 10
     - 1,891
     - 539
     - 150
   * - and seeds 1 to 13
     - 2,072
     - 402
     - 106

Inside a slice's outline the slice's own DRC runs on the same layout, and
the top adds its M7 routes and its grid's M7 to M9 straps and vias, which
the 402 windows not drawn there leave unchecked.
The 106 outside lie in the hub band, the channels between the slices and
along the die's edges, and have not been checked.
Each later draw adds fewer new windows (57 for seed 13), because the draw
favours the windows with more of the top's wires.

Release 1.1 run
---------------

``make -j2 -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean clone of commit f41443e (run ``release_1_1``) rebuilt both levels with
the repaired RTL and ran both sign-offs and the project's checks.
The whole run took 3 h 25 min. The slice passed
(``runs/tbm_slice/signoff.rst``); the top did not, with hold +9.9 ps at FF,
854.8 mW and IR 1.49% VDD and 1.77% VSS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3118 s
         fail slew/func/SS: 4 pins over; worst u_router.feed_port[6]$_DFF_P_/SE 0.3614 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 3121 s
         fail setup/func/SS: -0.015474 ns (at least 0), cap1_frame[403] to u_capture_1.capture_frame[381]$_DFF_P_/D; 1 of 32492 endpoints miss
   PASS  drc          3 of 3 items passed, 5190 s
   PASS  sdc          21 of 21 items passed, 6089 s
   PASS  power        4 of 4 items passed, 6650 s
   PASS  ir           2 of 2 items passed, 7413 s
   PASS  routing      6 of 6 items passed, 7782 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL tbm_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The setup miss is a capture input whose path the flow's own extraction
reads about 23 ps faster, and the slew misses are the scan enable's nets to
the router's feed registers; neither moved under the scratch ECO in
``runs/tbm_top/repaired_rtl_layout.rst``.
The project's checks:

.. code-block:: text

   flat timing   func_ff hold -2.1 ps, shift_ff hold -2.1 ps (rec_tready); FAIL
   clock skew    88.2 ps at SS, 60.9 ps at FF; PASS
   slice budgets credit late -0.1 ps, u_slice_4, SS, shift; FAIL
   equivalence   both levels, RTL to detailed placement to final netlist; PASS
   scan shift    4 chains of the slice's and 38 of the top's final netlist; PASS
   four-state    both levels; PASS
   floorplan     both levels, 8 channels between slices (11.88 and 10.20 um); PASS
   IR share      VDD 0.657 + 1.492 = 2.149%, VSS 0.638 + 1.769 = 2.407%; PASS (run by hand)

Two faults of the run itself are recorded here.
Under ``make -j2`` the checks started beside the flow, and their own make
calls for their inputs rebuilt the slice from its floorplan and the top from
its grid while the first build was finishing, and the slice's ECO and final
stage a third time.
The flow gives the same result at a fixed thread count, and the slice's DEF
after the last rebuild has the SHA-256 that the slice's sign-off recorded
as its input.
The IR share ran before either sign-off report existed and failed on the
missing file; it was run again by hand after both runs.
``make signoff`` now runs its steps one after the other and the IR share
after both runs.
A ``make handoff`` started in the same checkout while the top's sign-off
ran found the slice's GDS older than its DEF and wrote it again, with a new
time stamp in its 272 library and structure headers.
It was stopped within a minute, and the GDS was given back its original
stamp (12:42:27), which restores the SHA-256 that the slice's sign-off
recorded; the top's GDS was not touched.
The hand-off views of release 1.1 were therefore not built.

Release 1.3 run
---------------

A clean clone of commit b12832f (run ``release_1_3``) rebuilt both levels
from synthesis to GDS at eight threads, ``make final-slice`` first and then
``make final-top`` beside the slice's sign-off run, followed by
``make signoff-checks``, ``make -k handoff`` and the top's sign-off run
(``signoff run signoff/tbm_top.toml -j 10 --record``), each the command
that ``make signoff`` runs.
Both levels came out as the working build of commit 5e47403 had: slice
72,938 and top 71,287 routed cells, flow setup +1.7 and +19.6 ps.
The slice passed (``runs/tbm_slice/signoff.rst``), the project's ten
checks passed, and ``make -k handoff`` wrote and read back all 45 views.

.. code-block:: text

   flat timing   setup +12.7 ps (slices), +17.0 ps (inputs) at SS; hold +10.0 ps (slices), +13.1 ps (inputs) at FF; PASS
   clock skew    85.8 ps at SS, 69.3 ps at FF; PASS
   slice budgets 38244 contexts, 28.6 ps least (ring_out_data[6], u_slice_7, FF); PASS
   equivalence   both levels, RTL to detailed placement to final netlist; PASS
   scan shift    4 chains of the slice's and 38 of the top's final netlist; PASS
   four-state    both levels; PASS
   floorplan     both levels; PASS

The top's sign-off failed one item:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1773 s
   FAIL  electrical   12 of 13 items passed, 3734 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between: cap1_valid, scan_out[28]
   PASS  slack        42 of 42 items passed, 3742 s
   PASS  power        4 of 4 items passed, 4100 s
   PASS  drc          3 of 3 items passed, 4393 s
   PASS  clocks       16 of 16 items passed, 8757 s
   PASS  sdc          21 of 21 items passed, 8761 s
   PASS  lvs          7 of 7 items passed, 9043 s
   PASS  macros       7 of 7 items passed, 9055 s

The run did not end.
About 2 h 30 min in, with ``ir`` (VSS), ``routing``, ``levels`` and
``goals`` still to report, the machine ran out of memory, because a CI run,
an equivalence check and an ``--only`` run of the next commit had been
started beside it, and the kernel killed the sign-off's own process.
There is no verdict and no ``report.json`` of the top for this run, and
``runs/signoff.csv`` holds only the slice's record.
The figures that its reports hold: setup +17.0 ps at SS and hold +18.7 ps at
FF (both modes), worst slew 292.9 ps against 320 ps at SS, 849 mW for the
module at TT, and IR drop 1.52% on VDD (``ir/VDD.log``).

Both ports lacked a buffer from the clock tree on.
``cap1_valid`` drove a clock gate's enable and a hold cell that the tree
stage's repair had put on its other load, and ``scan_out[28]`` was driven
by slice 7's ``scan_out[0]`` with nothing between; unlike the slice, the
top had no step that buffers its ports.
Commit b3630f3 gives every port that is not driven by, or does not drive,
a single buffer, delay cell or inverter a buffer of its own after the
repairs of the tree, global-route and both ECO stages.
In the working build the tree stage buffered ``cap1_valid``,
``rec_tkeep[16]`` and ``scan_out[28]``, and no later stage found another.

The new tree moved the feed registers, and flat timing then read hold of
-1.5 ps at FF in shift from ``scan_in[33]`` into
``u_frame_trunk.g_feed[0].feed_frame[93]`` (run ``top_port_buffers_1``):
the flow SDC took the scan ports off every check, so no stage repaired
their hold, and the margin the earlier layouts had was by chance.
The flow SDC now takes off only their setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_3 (b12832f)
     - top_port_buffers_1
     - b3630f3
   * - flow setup at SS, hold at FF
     - +19.6 ps, +18.7 ps
     - +8.9 ps, +18.6 ps
     - +23.0 ps, +18.0 ps
   * - flat setup at SS (slices, inputs)
     - +12.7 ps, +17.0 ps
     - +12.7 ps, +3.9 ps
     - +12.7 ps, +17.6 ps
   * - flat hold at FF (slices, inputs)
     - +10.0 ps, +13.1 ps
     - +10.0 ps, -1.5 ps (shift)
     - +10.0 ps, +10.5 ps
   * - flat skew at SS and FF
     - 85.8 ps, 69.3 ps
     - 77.3 ps, 71.8 ps
     - 78.8 ps, 69.7 ps
   * - slice budgets, least margin
     - 28.6 ps
     - not run
     - 22.2 ps (``rec_ready``, slice 0, SS)
   * - sign-off setup at SS, hold at FF
     - +17.0 ps, +18.7 ps
     - not run
     - +21.0 ps, +18.0 ps
   * - sign-off port buffers
     - 2 ports bare
     - not run
     - none (``electrical`` passed)
   * - sign-off clock slew at TT
     - pass
     - not run
     - 41.2 ps (``clocks`` passed)
   * - routed top cells
     - 71,287
     - 71,165
     - 71,153

The sign-off's ``--only electrical,slack,clocks`` run on the top of b3630f3
in the working build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2344 s
   PASS  slack        42 of 42 items passed, 2346 s
   PASS  clocks       16 of 16 items passed, 5704 s
   figures: period_ns=0.9524 setup_slack_ns=0.02095 hold_slack_ns=0.018045

On b3630f3 the top's equivalence, scan shift, four-state and floorplan
checks gave ``PASS``, with every one of the 38 chains shifting, and ``make -k handoff`` wrote and read back
all 45 views.
An ``--only ir`` run of that top was stopped after its VDD step: the
working build holds no sign-off report of the slice, so the run counted the
top's own 31.8 mW without the slices' 102.2 mW each (0.66% of drop), and its
figure does not stand.
The top's DRC, LVS, routing, IR, power, crossing and constraint-audit
checks ran on that design first in run release_1_4 (below).

Release 1.4 run
---------------

A clean clone of commit 5b55a68 (run ``release_1_4``), whose design and
flow are those of commit b3630f3, rebuilt both levels from synthesis to
GDS at eight threads and ran the steps of ``make signoff`` one by one:
``make final-slice``; the slice's sign-off beside ``make final-top``;
``make signoff-checks`` and ``make -k handoff`` beside the slice's
sign-off; the top's sign-off
(``signoff run signoff/tbm_top.toml -j 10 --record``) with nothing beside
it; then ``make ir-share``.
The routed top came out byte for byte as the working build of b3630f3
(the same final DEF and pin order), with 71,153 cells and flow setup
+23.0 ps at SS and hold +18.0 ps at FF.

The slice gave ``SIGNOFF PASS`` (``runs/tbm_slice/signoff.rst``), and the
project's ten checks passed:

.. code-block:: text

   flat timing   setup +12.7 ps (slices), +17.6 ps (inputs) at SS; hold +10.0 ps (slices), +10.5 ps (inputs) at FF; PASS
   clock skew    78.8 ps at SS, 69.7 ps at FF; PASS
   slice budgets 38244 contexts, 22.2 ps least (rec_ready, u_slice_0, SS, func); PASS
   equivalence   both levels, RTL to detailed placement to final netlist; PASS
   scan shift    4 chains of the slice's and 38 of the top's final netlist; PASS
   four-state    both levels; PASS
   floorplan     both levels; PASS
   signoff-checks: all 10 passed

``make -k handoff`` wrote and read back all 45 views.
The top's sign-off passed in 2 h 33 min, with the constraint audit and the
routing check the longest:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1736 s
   PASS  lvs          7 of 7 items passed, 2553 s
   PASS  crossings    11 of 11 items passed, 3706 s
   PASS  drc          3 of 3 items passed, 3913 s
   PASS  power        4 of 4 items passed, 4011 s
   PASS  electrical   13 of 13 items passed, 4293 s
   PASS  slack        42 of 42 items passed, 4296 s
   PASS  clocks       16 of 16 items passed, 8008 s
   PASS  sdc          21 of 21 items passed, 8010 s
   PASS  ir           2 of 2 items passed, 8438 s
   PASS  routing      6 of 6 items passed, 9157 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tbm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. code-block:: text

   rail    slice %    top %    sum %  limit 3%
   VDD       0.683    1.518    2.200
   VSS       0.638    1.735    2.373
   IR share: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_3 (b12832f)
     - release_1_4 (design of b3630f3)
   * - setup at SS
     - +17.0 ps
     - +21.0 ps (``cap1_frame[456]`` into ``u_capture_1.capture_frame[434]``)
   * - hold at FF
     - +18.7 ps
     - +18.0 ps (into the scan input of ``u_capture_1.capture_valid``)
   * - worst slew at SS (at most 320 ps)
     - 292.9 ps
     - 307.0 ps (``load_slew18842/A``)
   * - ports without a buffer
     - 2
     - 0
   * - clock slew at TT (at most 60 ps)
     - pass
     - 41.2 ps
   * - port skew at SS, ``clk``
     - pass
     - 18.3 ps (at most 47.6 ps)
   * - power at TT
     - 849 mW
     - 849.2 mW
   * - IR, VDD and VSS (at most 2%)
     - 1.52% and not reported
     - 1.518% and 1.735%
   * - lines and branches covered
     - passed
     - 97.19% and 96.33%
   * - mutants killed, all and control
     - passed
     - 28 of 30 and 18 of 20 (survivors 13, 26, 92, 105)
   * - verdict
     - none (killed)
     - ``SIGNOFF PASS``

The DRC ran on the sign-off's draw of 516 of the 2,580 windows, and
``lock`` found no locked limits outside the clone.
