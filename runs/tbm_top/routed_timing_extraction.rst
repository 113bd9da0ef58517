Routed timing on sign-off's extraction
======================================

Run release_1_1 missed the top's setup by 15.5 ps on ``cap1_frame[403]``
where the flow's own final report read +8.0 ps, and the slew limit at four
scan-enable pins of the router's feed registers (361 ps against 320 ps),
which the flow had read as met.
Both gaps were traced on the release's own databases, with the release's
DEF, the flow's SPEF and sign-off's SPEF read into one timer.

Capture inputs
--------------

The top's ECO and final steps extracted the routed top in the router's own
session, while the slice's flow and sign-off extract it from the DEF with
the platform's rules and via resistances.
Sign-off's SPEF read into the router's timer gave the same path -16.8 ps,
so the gap lies in the parasitics, not in the timers:

.. list-table::
   :header-rows: 1

   * - ``cap1_frame[403]`` at SS, run release_1_1
     - Load of the first repeater
     - Its delay
     - Slack
   * - router's extraction
     - 21.6 fF
     - 107.4 ps
     - +11.4 ps (flow's worst path +8.4 ps)
   * - sign-off's extraction, router's timer
     - 25.4 fF
     - 119.5 ps
     - -16.8 ps
   * - sign-off
     - 25.4 fF
     - 114.8 ps
     - -15.5 ps

The reference register's clock also came out 34 ps later on sign-off's
parasitics, so every capture input's window moved with it.
The ECO and final steps now write the DEF and extract it in the same way
as the slice's flow (commit d0e3dae).
The ECO's repairs therefore see the wires as sign-off does, and the flat
timing and slice budget checks read the same parasitics.

Scan-enable slew
----------------

The flow's SDC held ``scan_en`` at 0 by case analysis.
The router's timer then treats every net behind the port's first buffer as
quiet, and gave 0 ps at the driver of ``net1736`` and 165 ps at the feed
registers, where sign-off read 305 ps and 361 ps.
With the case analysis taken off and a false path from the port, the router's
timer read 362, 361 and 338 ps at the three worst pins, within 1 ps of
sign-off.
A first flow SDC with input delays on ``scan_en`` against ``clk`` also timed
its paths into the ``ring_clk`` registers under the crossings' 952 ps bound,
read -600 ps after the tree and had setup repair resize 29,000 cells, so it
was dropped.
The top's stages from the clock tree on now read
``constraints/tbm_top_flow.sdc``, in which ``scan_en`` is free and no path is
timed from it (commit 6b554b8).
Sign-off holds it by case analysis in both modes, as before.

Trial of the top
----------------

The top was built again from the tree with both changes, against the slice
of run release_1_1, in a scratch build, and sign-off was run on it with
``--only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Top on the release 1.1 slice
     - Setup at SS
     - Hold at FF
     - Worst slew at SS
   * - run release_1_1, sign-off
     - -15.5 ps
     - +9.9 ps
     - 361 ps
   * - trial, flow's final report
     - +3.7 ps
     - +3.2 ps
     - met
   * - trial, sign-off
     - +1.7 ps
     - +6.7 ps in func, +0.8 ps in shift
     - 288.8 ps

Slice of the W-done mend
------------------------

The slice with the engine's mend for popping AW words (commit 966f572)
closed at -115.2 ps at SS after detailed routing, where its global-route
stage had read -43.5 ps.
The worst paths run into the W-done port's pointer flops of engine 0
(``u_wdone.w_entry`` and ``w_skip``), from the queue head's row and from the
id table's read data, over a few nets that detailed routing made far longer
than the estimate (20 to 34 fF behind single gates, with 150 to 260 ps of
slew).
The slice's ECO only padded hold, so nothing repaired setup on the
extracted wires.
It now repairs setup there first, and again in up to two rounds on the
wires that the round before routed, each extracted from the DEF as make
extracts the slice (commit 4e325be).

.. list-table::
   :header-rows: 1

   * - Slice, setup at SS
     - Before the ECO
     - After the first round
     - Last round
   * - 966f572, ECO pads hold only
     - -115.1 ps
     - 
     - -115.2 ps
   * - 966f572, repair with cell moves and buffers
     - -115.1 ps
     - -10.4 ps
     - -31.7 ps (read +0.2 ps before routing)
   * - 4e325be (budgets moved), repair by sizes, pin and threshold swaps
     - -194.3 ps
     - -5.5 ps
     - +2.7 ps

The second row's last round moved and buffered cells, whose nets then came
out longer again, so the rounds now only size cells and swap pins and
thresholds.
The rebuilt slice differs from the first in its budgets, so its placement
differs and its routed slack before the ECO too.

Slice budgets against the extracted top
---------------------------------------

With the top's parasitics from sign-off's extraction, the top on the first
mended slice (setup +14.1 ps, hold +17.7 ps in the flow's final report)
passed flat timing on its ports (input hold +9.7 ps at FF, where release_1_1
had -2.1 ps) and the credit budget (+57.5 ps, where release_1_1 had
-0.1 ps), but missed two others:

.. code-block:: text

   FAIL record late: u_slice_0/rec_valid at ss in func is 8.6 ps outside its budget
   FAIL reset late: u_slice_4/ring_rst_n at ss in func is 24.8 ps outside its budget

``make budgets-slice-routed`` moved ``rec_out_max`` from 500 to 530 ps,
``reset_max_delay`` from 240 to 190 ps, ``frame_in_min`` from -20 to -30 ps
and ``ring_out_min`` from 0 to -20 ps, and the slice was built again with
them (commit 4e325be).

Port margins and skew on the rebuilt slice
------------------------------------------

The top on the rebuilt slice (commit 4e325be) met its own timing
(+8.4 ps setup, +16.3 ps hold) but missed flat setup on a capture input by
11.4 ps, and the slice budgets on ``scan_in[3]`` of slice 3 in shift by
10.2 ps, while flat input hold kept +13.9 ps at FF:

.. code-block:: text

   input external delay  380.0 1204.2 ^   (flat reference 824.2 ps, late)
   hold37991/Y  hold34749/Y  load_slew18845/Y  load_slew18846/Y
   hold34751/Y  hold38657/Y  hold45074/Y      1600.0   data arrival time
   u_capture_0.capture_frame[51]$_DFF_P_/CLK   1618.8
                                               -11.2   slack (VIOLATED)

Five delay cells on that path served the hold margins that the flow had
taken from builds on the router's own extraction, where flat timing read port
hold 25 to 45 ps tighter than the top's own timing.
On sign-off's extraction the slices' registers sat 6 ps from the top's at FF,
so the port hold margin came down from 30 to 20 ps and the step-down margin
from 15 to 8 ps, and delay cells step down on paths within 30 ps of the
top's own setup limit, because flat timing counts the capture inputs from a
mean about 20 ps later at SS (commit 4bf9f07).
That build passed flat setup (+7.2 ps), flat hold (+8.5 ps) and the slice
budgets, and missed the skew limit:

.. code-block:: text

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167448     768.0      772.7     714.2     836.7   122.6
   FAIL func_ss: skew 122.6 ps over 120.0

The slices' mean register arrivals fell into two groups, 794 to 805 ps for
the outer rows (slices 0, 3, 4 and 7) and 743 to 750 ps for the inner rows,
because their ``clk`` pins were reached 485 to 496 ps and 431 to 438 ps
after the clock pin.
The tree builder and the router's evening step had balanced those pins on
the router's own estimates of the long wires over the inner rows.
The ECO now moves each slice's chain of delay buffers by one buffer towards
the pins' mean arrival at SS, on sign-off's extraction, after the evening
step (commit df8d4d0): the outer rows lost one buffer and the inner rows
gained one.

.. list-table::
   :header-rows: 1

   * - Top
     - Flat setup at SS
     - Flat hold at FF (inputs)
     - Skew at SS, FF
     - Slice budgets
   * - 4e325be
     - -11.4 ps
     - +8.5 ps (+13.9 ps)
     - 113.3 ps, 81.7 ps
     - fail, -10.2 ps
   * - 4bf9f07
     - +7.2 ps
     - +8.5 ps (+13.1 ps)
     - 122.6 ps, 87.9 ps
     - pass, 15.4 ps least
   * - df8d4d0
     - +11.0 ps
     - +8.5 ps (+12.3 ps)
     - 83.2 ps, 67.5 ps
     - pass, 26.6 ps least

The +8.5 ps of flat hold is inside the slices, as in the slice's own
timing.
These are ``make flat-timing slice-budgets`` on the working build at each
commit, at eight threads, which the clean run below rebuilds.

Slew and hold in the slice's ECO rounds
---------------------------------------

The clean clone of commit 4bf9f07 rebuilt the slice identically (its DEF
has the same checksum as the working build's) and ran its sign-off, which
was stopped after its electrical check failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 754 s
         fail slew/func/SS: 30 pins over; worst _071396_/B3 0.562 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 766 s

The slice's own final report listed the same pins; the flow's checks read
only its slack.
The long routed nets of engine 0 whose delay the ECO rounds had repaired by
sizing also broke the slew limit, from entry flops' outputs into scan inputs
and logic gates.
The rounds now run ``repair_design`` on the extracted wires first (commit
0f591dc).
That build met slew and setup (+1.9 ps) but missed hold at FF by 4.4 ps on
scan paths between entry flops of engine 0, whose clocks moved once the
round's wires were routed, because only the first round padded hold; its
run was stopped before the sign-off's checks.
Every round now pads hold again, and a further round runs while setup, hold,
slew or capacitance is missed, up to four (commit 0bfc072).

Run release_1_2
---------------

A clean clone of commit 0bfc072 ran ``make -k signoff THREADS=8
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``.
Its slice stages before the ECO had been built in the same clone at commit
4bf9f07, whose files for those stages are the same, and make kept them by
their content hashes.
The slice's ECO closed at +2.1 ps of setup and +10.0 ps of hold at FF in
the flow's final report, with no slew violation.
Its sign-off failed two checks:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 1180 s
         error drop/VDD: power.sources: ['M6', 2.2, 112.452] lies on no wire of VDD
   FAIL  clocks       14 of 16 items passed, 4262 s
         fail slew/func/TT: 75.655 ps (at most 60), g_engine[0].u_engine.u_entries.g_entry[22].link_q[1]$_DFF_P_/CLK; 5 of 19323 pins over
   PASS  slack        42 of 42 items passed
   SIGNOFF FAIL tbm_slice (not signed off): 26 passed; failed: ir, clocks

The slice's feed points had been generated for the 113.67 um outline of
release 1.1, and the mended slice is 113.40 um high, so one row of points
lay above its top VDD strap.
The clock slew came from the ECO rounds, which let registers move while
legalizing resized cells and routed their leaf clock nets again.
Make then skipped the top's sign-off, which depends on the slice's.
The project's checks ran on both layouts: flat timing failed on setup at SS,

.. code-block:: text

   func_ss            -0.8       -0.8       24.3            0
   FAIL func_ss: setup WNS -0.8 ps under 0.0

on ``rec_tready`` into ``u_record_merge.skid_two``, a path that passes a
``HB1xp67`` delay cell of 51 ps that setup repair had put in as a buffer.
Skew (88.0 ps), the slice budgets, equivalence at both levels, scan shift
through 4 and 38 chains, the four-state checks and the floorplan checks
passed; the IR share did not run.
An ECO that repaired setup with 10 ps in hand and padded port paths only to
the step-down margin took the top's own timing to +6.7 ps and flat setup to
-1.7 ps, and was dropped.

The HB delay cells were free for the whole of each top stage, so setup and
design repair used 1,503 of them as rebuffers and 150 as slew buffers.
They are now unbarred only around each hold repair (commit 25b4b80), which
took the top on the slice of 0bfc072 from +3.6 to +17.5 ps in its own timing
and flat setup from -0.8 to +13.0 ps.
The slice's ECO rounds now leave registers, clock gates, memories and the
tree's buffers untouched and locked, and the feed points were generated
again (commit 5e47403).
