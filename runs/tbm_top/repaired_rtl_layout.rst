Layout of the repaired RTL
==========================

The RTL repairs after release 1.0 (the W-done port's unallocated writes,
the B held behind owed and refused W-dones, the beat taken at a disable, the
ring head's gaps and the 443 stored frame bits) and the floorplan's 11.88 um
row channels changed both levels, so both were laid out again in the working
build before a clean ``make signoff``.
Each run below rebuilt what its commit changed; the figures are the flow's
own final reports and ``make flat-timing`` and ``make slice-budgets`` on the
result.

Slice ECO stopped on an output port
-----------------------------------

The first run of the repaired slice (commit 4c32f4f) stopped in the ECO
stage:

.. code-block:: text

   [WARNING STA-0363] pin 'rec_data[89]' not found.
   [ERROR STA-2200] get_property was given no object. The call within found nothing.
   Error: eco_slice.tcl, 67 STA-2200

The stage pads every hold endpoint under 10 ps at FF, and for the first time
one of them was an output port (``rec_data[89]``, +5.9 ps), which the pin
query does not find.
The stage now puts a port's delay cells on the net that drives it
(commit 55291ec).
The run also read -10.7 ps of setup at SS before the ECO on
``u_wdone.queue_row`` to ``u_wdone.w_skip``, with the launching register's
clock 80 ps behind the capturing one; the next build of the slice, with the
second steering repair merged, closed at +22.7 ps on the same scripts.

M8 straps too close at the die's south edge
-------------------------------------------

The repaired slice is 196.78 um wide against 196.40 um, so the die grew to
423.55 x 593.19 um and the bottom margin to 3.51 um.
The strip of the core's grid left between the core's edge and the row 1
slices' halo grew from 0.89 to 1.43 um, and the grid generator repaired it
with a 0.5 um VDD and a 0.5 um VSS strap on M8, 0.06 um apart.
The final router check refused the run (commit 55291ec):

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD net:VSS
   	bbox = (4.7120, 1.7260) - (418.0880, 1.7860) on Layer M8

Row 1 now stands at the lowest row at which its slices' halo passes the
core's edge (1.89 um), so no strip is left, and the band grows by the height
freed (commit 866ec1c).
The rows above the band still stand where the keep-out puts them.

Port timing over both levels
----------------------------

With the new slice, flat timing failed on the top's east ports, and the
slice budgets on three pins (commit 866ec1c):

.. code-block:: text

   func_ss   setup -7.0 ps   rec_tdata[209], launched 111 ps after the reference
   func_ff   hold -13.4 ps   rec_tready into u_record_merge.skid_two

   run          registers  top mean slice mean
   func_ss         167448     802.3      774.9
   func_ff         167448     485.0      453.3

The top's registers sat 27 ps behind the slices' mean at SS and 32 ps at FF,
where the release layout had 2.4 and 14.4 ps.
The slice's timing view gives its slowest register as its insertion, which
the top's tree lines up with, and the repaired slice's tree has a wider
spread.
A second delay buffer ahead of each slice's clk pin took the gap to 6 ps at
SS and 20 ps at FF, and flat timing then passed (+14.8 ps setup, +1.0 ps
hold at FF; commit e483bd5).
The slice budgets still failed on the credit output (-4.5 ps, slice 7, SS,
func) and a scan input (-30.3 ps, slice 3's ``scan_in[3]``, SS, shift), and
``make budgets-slice-routed`` widened ``credit_out_max`` to 570 ps,
``scan_in_max`` to 2660 ps and ``scan_out_min`` to -30 ps
(commit ce4b304).

The slice built against the widened budgets closed at +5.2 ps, and its
clock reached its registers about 90 ps later than before (flat slice mean
883.6 ps at SS against 791.8 ps), so the top's ports, which count from the
mean, lost about 9 ps more of their window to the clock's 5% derate.
The top then missed setup on a capture input by 1.4 ps: the ECO's second
hold round, on extracted wires, had added hold cells to
``cap0_frame[215]`` after the step that moves hold cells down one size.

.. list-table::
   :header-rows: 1

   * - Commit
     - ECO step after the second hold round
     - Top setup at SS
     - Flat hold at FF
   * - ce4b304
     - none
     - -1.4 ps (``cap0_frame[215]``)
     - not run
   * - 72093aa
     - hold cells step down against the SDC's delays
     - +11.1 ps
     - -1.9 ps (``rec_tready``)
   * - (working tree)
     - against the ports' delays tightened by 30 ps
     - -1.1 ps
     - not run
   * - f41443e
     - against the ports' delays tightened by 15 ps
     - +8.0 ps
     - -2.1 ps (``rec_tready``)

The ``rec_tready`` path into the record merge's skid registers keeps +17.1 ps
of setup at SS and +9.6 ps of hold at FF in the top's own timing, so one more
hold cell (12 ps at FF, about 20 ps at SS) does not fit.
Its window is set by the clock: the skid registers sit 88 ps behind the flat
reference at FF, and both sides pay the derate of an insertion of about
500 ps at FF and 880 ps at SS.
The slice budget check at f41443e failed on the credit output by 0.1 ps
(slice 4, SS, shift).
Commit f41443e was taken to the clean ``make signoff`` of run release_1_1,
whose record is in ``runs/tbm_top/signoff.rst``.

A slice built against the release's credit budget (540 ps) with only the
scan budgets widened was also run, at four threads in a scratch build of
f41443e with that one line changed.
Its slice closed at +21.1 ps, the top at +10.5 ps setup and +6.1 ps hold,
and the slice budgets passed on all 38,244 contexts, but flat hold at FF
fell to -8.6 ps on ``rec_tready`` into ``u_record_merge.main_two``, with the
top's registers 19 ps behind the slices' mean at FF.
No build so far meets both the slice budgets and flat hold at
``rec_tready``.
A scratch run of the top's ECO that stepped hold cells on the input ports'
paths up one size, while each end kept 5 ps of setup, changed one cell,
which also lay on ``rec_tready``'s path into ``u_record_merge.skid_valid``,
and the top then missed setup there by 17.2 ps, so it was dropped.
Not tried: a top tree that moves the record merge's registers towards the
mean.

After run release_1_1, whose top missed setup on ``cap1_frame[403]`` by
15.5 ps and slew on four scan-enable pins of the router's feed registers
(361 ps against 320 ps) in the sign-off's own extraction, a scratch ECO of
f41443e stepped hold cells down on every path under 30 ps of setup, in two
passes, and repaired the design's slew again after the second hold round.
The flow's own timing stayed at +8.0 ps (now on ``rec_tready``), and
``signoff run --only slack,electrical`` on that build gave the same two
misses (-15.2 ps on ``cap1_frame[403]``, 361 ps on
``u_router.feed_port[6]``), so the change was dropped.
The flow reads these paths 23 ps faster and these nets' slew lower than the
sign-off does, and that gap is not traced.
