Flat timing over both levels
============================

``make flat-timing`` reads the top's final netlist and SPEF with the slice's
final netlist, and the slice's SPEF once for each of the eight copies under
its instance, at SS and FF in both modes.
The first run took the routed top of commit 2caf0a8 with the slice's views
of 23:55, and failed on three counts:

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss           -45.3   -94950.8        5.5            0
   func_ff           246.8        0.0       -8.6            0
   shift_ss          132.1        0.0        5.5            0
   shift_ff          556.4        0.0       -8.6            0

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     760.8      736.1     690.6     776.3    85.7
   func_ff         167780     448.1      422.4     392.7     461.3    68.5

The setup misses at SS lie inside the slices, the same paths in all eight
copies (``u_wdone.queue_row`` to ``u_wdone.w_skip`` in engine 0, -45.3 ps).
They are the slice's own, and its flat figure is worse than its own run
because the copies' clock pins see the top's slew.

The hold misses at FF are the capture inputs (``cap0_frame[252]`` to its
capture register, -8.6 ps, 31 ends).
The top's own run met them with 9.4 ps in hand.
Flat, the mean arrival that the port budgets count from takes in the
153,000 slice registers, which the tree had clocked 25 ps ahead of the top's
registers, because it meets each slice's late insertion delay.
The reference register moves 25 ps earlier, and so does every input.
A delay cell (``HB1xp67``) now sits in front of the leaf buffer that drives
each slice's ``clk`` pin and lines the two levels up (commit e928d0d, same
slice views):

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss           -45.3   -94970.8       28.6            0
   func_ff           220.0        0.0        9.7            0
   shift_ss          164.7        0.0       28.6            0
   shift_ff          566.0        0.0        9.7            0

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     761.6      787.3     737.2     825.2    88.0
   func_ff         167780     448.1      446.4     414.0     475.2    61.2

The capture inputs now meet hold flat, and only the slices' own setup misses
remain.
The first attempt put the delay cell on the wire into the slice's pin, and
global routing then overflowed one gcell at each of the row 4 slices' ``clk``
pins, so the cell went ahead of the leaf buffer instead.

Skew across both levels stayed within the limit (85.7 ps at SS, 68.5 ps at
FF), the earliest sinks being the slices' ID-table memories.

Both checks were seen to fail on bad input.
With the limit set to 60 ps, the skew check failed every run.
With the SPEF of another slice netlist (the placed stand-in) read for the
eight copies, the timing check failed on 192,649 loaded drivers without
parasitics, and the skew check on 256.6 ps.

With the slice's next views (its tree moved), the same delay cell put the
slices' registers 38 ps behind the top's at SS (mean 827.3 ps against
789.2 ps), and flat timing failed on the record stream's ports instead:
``rec_tready`` to ``u_record_merge.main_two`` by -23.0 ps of setup and
``main_beat[246]`` to ``rec_tdata[246]`` by -6.4 ps of hold, both at SS.
Without the cell the slices' registers sit 21 ps ahead at SS and 25 ps at
FF, the same in every build so far.
The delay cell is therefore gone, and hold is repaired with 15 ps in hand,
which the capture inputs need flat (commit dda7413, the slice's views of
00:20):

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss            28.6        0.0       16.9            0
   func_ff           235.5        0.0        1.8            0
   shift_ss          187.2        0.0       16.9            0
   shift_ff          571.8        0.0        1.8            0
   flat timing: PASS

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     789.8      768.6     731.3     807.7    76.4
   func_ff         167780     477.4      452.6     428.3     490.1    61.8
   clock skew: PASS

The margin cost 8,223 hold cells at the tree against 3,668 before, and the
top grew from 63,341 to 71,549 cells (10,282 to 10,772 um2).
The 1.8 ps of flat hold at FF is thin; a slice build that moves its tree
again must be followed by the top's flow and this check.
The memories' timing rests on their typical-only views, so the slack of
paths through them is an estimate.

The slice was routed again at 01:21 (same abstract, new timing views,
netlist and SPEF).
The top rebuilt on those views at commit dda7413 (72,619 cells, setup WNS
+9.0 ps at SS, hold WNS +17.4 ps at FF on its own) misses flat hold at FF by
0.8 ps on one capture input:

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss            21.7        0.0       16.6            0
   func_ff           243.9        0.0       -0.8            0
   shift_ff          574.8        0.0       -0.8            0

   (-0.8) cap0_frame[12] to u_capture_0.capture_frame[12]

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     779.6      749.3     706.3     790.5    84.3
   func_ff         167780     458.5      434.7     403.8     468.5    64.8

A hold margin of 20 ps in place of 15 did not help: the repair came out with
less hold in hand at FF on the top's own timing (+10.1 ps), and flat hold
missed by 8.4 ps, so the margin stays at 15 ps.
The miss is listed as open.
The lasting cure is a tree that meets the slices' mean register arrival
rather than their late insertion delay, so that the flat mean and the top's
own agree at both corners.


The clean builds of the slice (commit 77b8200) and of the top (commit
2f8ab44), whose flow inputs are those of commit 64b07cc, pass flat timing in
every run:

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss            24.2        0.0       20.2            0
   func_ff           242.9        0.0       10.0            0
   shift_ss          124.3        0.0       20.2            0
   shift_ff          566.6        0.0       10.0            0
   flat timing: PASS

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     707.2      704.8     657.4     736.2    78.9
   func_ff         167780     423.2      408.8     371.6     438.2    66.6
   clock skew: PASS

The worst hold is now inside a slice (a scan input of the record buffer,
+10.0 ps at FF, the slice's own figure), and the capture inputs keep more.
The top's mean arrival sits 2.4 ps behind the slices' at SS and 14.4 ps at
FF, against 21 and 25 ps in the builds of commit dda7413 on the slice's
views of 00:20 and 01:21.
The cause of the change was not traced.
The 15 ps hold margin of the top stays in place.

After the slice's port-buffer fix (commit 2d99d41) and the top's case
analysis on the reserved record bits and slew margin (commit f7818c3), both
levels were rebuilt and flat timing passes again:

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss            12.6        0.0       26.3            0
   func_ff           232.7        0.0       10.0            0
   shift_ss          179.6        0.0       26.3            0
   shift_ff          577.3        0.0       10.0            0
   flat timing: PASS

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     723.7      711.9     663.9     742.7    78.7
   func_ff         167780     418.9      409.4     375.1     437.9    62.8
   clock skew: PASS

The top rebuilt with the denser M8 and M9 grid failed flat timing on skew
(120.8 ps) and on hold at ``rec_tready`` (-12.7 ps at FF); the cause and fix
are in the record of the top's clock tree after that grid.
With the tree built without data paths and evened out after routing
(commit 95f92b7, slice of commit 91fac32, whose layout is that of 2d99d41),
flat timing passes again:

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss            20.8        0.0       26.3            0
   func_ff           233.7        0.0        2.2            0
   shift_ss          195.6        0.0       26.3            0
   shift_ff          586.7        0.0        2.2            0
   flat timing: PASS

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     760.9      736.2     693.4     773.7    80.3
   func_ff         167780     443.0      424.3     395.4     454.5    59.2
   clock skew: PASS

On the layout of the ECO stage of commit 58acedd, which steps 558 hold cells
down one size, flat timing passes with the same skew:

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss            20.7        0.0       26.3            0
   func_ff           239.3        0.0        3.4            0
   shift_ss          195.7        0.0       26.3            0
   shift_ff          586.7        0.0        3.4            0
   flat timing: PASS
   func_ss skew 80.4 ps, func_ff skew 59.1 ps; clock skew: PASS

Path groups and slice budgets
-----------------------------

``make flat-timing`` now sorts the paths into groups by where they start and
end: inside a slice, from a slice to the top and from the top to a slice,
from slice to slice along the ring, inside the top, and at the top's ports
(from an input to a register, from a register to an output).
Each run's summary gives the worst slack of each group, and
``RUN.groups.rpt`` its three worst paths.
The run below is on the top layout of commit 58acedd with the slice layout
of commit 91fac32 (the same as 2d99d41), unchanged from the record above.

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss            20.7        0.0       26.3            0
   func_ff           239.3        0.0        3.4            0
   shift_ss          195.7        0.0       26.3            0
   shift_ff          586.7        0.0        3.4            0

   group            func_ss setup   func_ss hold  func_ff setup   func_ff hold
   slice                     61.2           26.3          319.8           10.0
   slice_to_top             149.9           88.9          519.0           29.5
   top_to_slice              98.5          175.6          467.4           74.3
   slice_to_slice          2993.1          247.5         3495.7          113.8
   top                       20.7           48.7          465.1           18.8
   input                     38.5           38.1          239.3            3.4
   output                    47.3           97.9          253.0           48.5
   flat timing: PASS

   func_ss skew 80.4 ps, func_ff skew 59.1 ps; clock skew: PASS

The worst paths of the groups at the binding corner:

.. code-block:: text

   setup top       20.7  u_capture_1.g_entry[2].value[2] -> u_router.credits[1][0]   (SS)
   setup input     38.5  cap0_frame[47] -> u_capture_0.capture_frame[47]             (SS)
   setup slice     61.2  u_slice_3 engine 0 bypass2 -> row_data2[45]                  (SS)
   hold input       3.4  cap1_frame[33] -> u_capture_1.capture_frame[33]             (FF)
   hold slice      10.0  u_slice_7 u_records lane 1 word[47], entry 6 -> entry 4     (FF)
   hold top        18.8  u_record_merge.main_beat[130] -> main_beat[141]             (FF)
   hold slice_to_top 29.5 u_slice_5 slot_data[0][8] -> merge leaf 5 value[8]        (FF)

The worst flat hold at FF is a capture input (``cap1_frame[33]``, +3.4 ps);
``rec_tready`` into the record merge follows with +4.3 ps.
The slice group's setup slack, +61.2 ps at SS, is the slice's own sign-off
figure, so the top's clock at the slice pins costs the slice nothing flat.

``make slice-budgets`` then compares each slice pin of the same top with the
committed slice budgets (rule in the specification's section on port
budgets), and fails:

.. code-block:: text

   group    side    margin_ps instance   corner  mode   pin
   frame    late       -185.3 u_slice_7  ss      func   frame_data[193]
   frame    early        43.3 u_slice_6  ff      func   frame_data[333]
   credit   late         44.2 u_slice_5  ss      func   frame_credit
   credit   early        34.1 u_slice_1  ff      func   frame_credit
   record   late         18.7 u_slice_0  ss      func   rec_valid
   record   early        14.7 u_slice_1  ss      func   rec_data[81]
   ready    late         12.3 u_slice_4  ss      func   rec_ready
   ready    early        48.6 u_slice_6  ff      func   rec_ready
   ring     late        512.5 u_slice_3  ss      func   ring_in_data[12]
   ring     early        12.8 u_slice_7  ff      func   ring_out_data[4]
   scan     late        -16.2 u_slice_4  ss      shift  scan_in[3]
   scan     early         8.2 u_slice_7  ff      shift  scan_out[0]
   reset    late        173.4 u_slice_3  ss      func   ring_rst_n
   FAIL frame late: u_slice_7/frame_data[193] at ss in func is 185.3 ps outside its budget
   FAIL scan late: u_slice_4/scan_in[3] at ss in shift is 16.2 ps outside its budget

The frame inputs of slices 0, 3, 4 and 7 arrive up to 561 ps after the
slice's mean register arrival at SS, against a budget of 360 ps; those of the
other four slices stay under 302 ps.
The top's repair works against the slices' timing views, which give the frame
inputs far more room than the budget, so it leaves those wires long.
Flat timing passes because the slice's own frame paths are short, but the
slice's sign-off does not cover these contexts.
The ring scan input ``scan_in[3]`` of slice 4 arrives 16.2 ps late in the
shift mode at SS.
Either the top must hold its side of the slice pins to the budgets, or the
budgets must be measured again on the routed top and the slice signed off
with them; neither was done here.

The check was seen to fail on a budget file with the record outputs' maximum
delay 20 ps smaller (``make slice-budgets-test``): the record's late margin
goes from +18.7 ps to -1.3 ps, and the committed budgets pass that group.

The generator of the budgets was run again, in a scratch copy, on the
placement of the same top.
It gives a frame figure of 275.6 ps and budgets up to 60 ps tighter than the
committed ones (frame 330 ps, ``rec_ready`` 410 ps, record 460 ps), which the
specification lists beside the committed derivation.
The committed budgets were left as they are, because the slice was signed off
with them.

Budgets measured on the routed top, and the rebuilt levels
----------------------------------------------------------

The budgets were measured again on the routed top above
(``make budgets-slice-routed``): every budget whose worst context kept less
than 20 ps moves out by the difference (frame inputs 360 to 570 ps, shift scan
inputs 2,560 to 2,600 ps, record outputs 490 to 500 ps and -40 to -50 ps,
``rec_ready`` 470 to 480 ps, ring and scan output minimums 10 ps lower).
The slice was built again with them and its denser power grid (commit
5a62059), and the top with that slice (commit 281b845).

Flat hold at FF then failed on ``rec_tready`` into the record merge, -6.4 ps,
with the top's registers 32 ps behind the slices' mean at FF.
The tree builder lines the top's registers up with the insertion delay of
the slice's timing view, which is its slowest register (181.7 ps at FF against
a fastest of 136.6 ps), so the top's registers come out behind the slices'
mean by about half the slice's own spread.
A ``BUFx6f`` now stands ahead of each slice's ``clk`` pin after the tree
(commit 5e977be):

.. code-block:: text

   run           setup WNS        TNS   hold WNS  unannotated
   func_ss            20.4        0.0       23.0            0
   func_ff           235.7        0.0        2.3            0
   shift_ss          205.7        0.0       23.0            0
   shift_ff          592.9        0.0        2.3            0

   group             func_ss setup    func_ss hold   func_ff setup    func_ff hold
   slice                      31.4            23.0           281.6            10.0
   slice_to_top               99.7           125.1           506.0            39.0
   top_to_slice              117.9           153.4           449.6            78.5
   slice_to_slice           2982.5           235.2          3492.9           108.7
   top                        20.4            46.7           444.0            18.6
   input                      25.1            57.4           235.7             2.3
   output                     58.0           107.2           243.8            60.0
   flat timing: PASS

   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     769.3      761.2     718.8     794.1    75.3
   func_ff         167780     460.9      439.5     409.7     473.4    63.8
   clock skew: PASS

.. list-table::
   :header-rows: 1

   * - Top layout
     - Flat setup (SS)
     - Flat hold (FF)
     - Skew (SS)
     - Top mean less slice mean (SS, FF)
   * - 281b845, no buffer ahead of the slices
     - +25.0 ps
     - -6.4 ps
     - 87.5 ps
     - 29.9, 31.9 ps
   * - 5e977be, a ``BUFx6f`` ahead of each slice
     - +20.4 ps
     - +2.3 ps
     - 75.3 ps
     - 8.1, 21.4 ps

The worst flat hold is still ``rec_tready`` into ``records_sent[0]`` of the
record merge, now +2.3 ps, which is thin.
The buffer delays the slices more at SS than at FF, so the two levels line up
closely at SS and stay 21 ps apart at FF.

The budget check passes on the rebuilt top in every group:

.. code-block:: text

   group    side    margin_ps instance   corner  mode   pin
   frame    late         24.4 u_slice_4  ss      func   frame_data[179]
   frame    early        52.9 u_slice_1  ff      func   frame_data[91]
   credit   late         54.3 u_slice_4  ss      func   frame_credit
   credit   early        30.7 u_slice_1  ff      func   frame_credit
   record   late         48.3 u_slice_1  ss      shift  rec_valid
   record   early        22.2 u_slice_6  ff      func   rec_data[25]
   ready    late         16.2 u_slice_4  ss      func   rec_ready
   ready    early        54.0 u_slice_5  ff      func   rec_ready
   ring     late        492.3 u_slice_3  ss      func   ring_in_data[12]
   ring     early        17.2 u_slice_7  ff      func   ring_out_data[7]
   scan     late         21.0 u_slice_3  ss      shift  scan_in[3]
   scan     early        42.5 u_slice_0  ff      shift  scan_out[1]
   reset    late        236.6 u_slice_3  ss      func   rst_n
   38244 contexts; slice budgets: PASS

Its bad case is now the committed budgets with ``rec_ready`` 20 ps tighter,
made at run time from the committed file; it fails on the ready input
(-3.8 ps), as it must.

After the slice's macro grid change
-----------------------------------

The slice's macro vias were mended (commit 936ede3, ``runs/tbm_slice/ir_grid.rst``),
and the slice and the top were built again.
Each step below is one build of both levels to GDS, then ``make
flat-timing`` and ``make slice-budgets``.

.. list-table::
   :header-rows: 1

   * - Build
     - Flat setup, SS
     - Flat hold, FF
     - Top and slice clock means, FF
     - Budgets
   * - 936ede3: mended grid, budgets as before (run ``flat_macro_vias``)
     - +6.4 ps (in a slice)
     - +9.9 ps (in a slice)
     - 423.8 and 412.9 ps
     - FAIL: frame late -17.0 ps at ``u_slice_4/frame_data[217]``
   * - 41a60b1: budgets widened by ``make budgets-slice-routed`` (run ``flat_budgets_610``)
     - +21.6 ps
     - -4.1 ps at ``cap1_frame[10]`` into ``u_capture_1``
     - 498.1 and 473.6 ps
     - PASS, least margin 2.2 ps (credit late, slice 4, SS shift)
   * - port hold margin 45 ps in place of 30 (not committed)
     - +1.1 ps
     - -3.8 ps at ``rec_tready`` into ``u_record_merge.records_sent[0]``
     - 516.4 and 492.5 ps
     - not run; the top's own final report read -3.8 ps of setup
   * - delay cells on port paths in the ECO stage (not committed)
     - +21.6 ps
     - -4.1 ps
     - 498.1 and 473.6 ps
     - PASS, as the second build

With the widened budgets the clock reached the slices' registers 99 ps
later at SS (flat mean 814.4 against 715.2 ps) and the top's registers moved
with them, since the top's tree lines up with the insertion that the slice's
view gives; the top's registers then sat 24.5 ps behind the slices' mean at
FF, against 10.9 ps before. Which part of the 99 ps lies in the slice's own
tree and which in the top's was not measured.

The capture input that misses flat hold meets it in the top's own timing
(+15.2 ps in the ECO stage's session, a scratch report of
``cap1_frame[10]``): the input's minimum delay counts from the register
nearest the mean clock arrival, which is a top register at 462.4 ps there
and, flat, one at 443.1 ps among the slices' 156,000 registers.
The path already carries seven hold cells, and the top's ECO stage steps
hold cells on paths under 15 ps of setup down one size for as long as the
endpoint keeps 15 ps of hold in the top's timing, so the capture paths end
at the top's hold margin with little setup left at SS.
A larger port margin during repair (third row) made the repair run out of
room and took setup from the top (-3.8 ps) without curing hold; delay cells
on the input paths still under the margin (fourth row) found none, since
every such path meets the margin before the step that gives it back.
Shifting the slices' tree later would take the same ps from the credit
output's late budget, which keeps 2.2 ps, so the tree alignment has no room
either way on this build; this was reasoned, not built.
The credit context is slow in the top, not in the slice: a scratch report at
SS on the ECO stage's database shows ``u_slice_4/frame_credit`` reaching
``u_router.credits[4][2]`` 486 ps after the slice's pin, through six
inverters of 2x to 4x drive with slews of 44 to 92 ps on the wire to the
router and a full adder of the credit count.
The top's own timing reads 140 ps of slack there, through the slice's view,
so its repair has no reason to make that wire faster; a top that held the
slice's output budgets as its own constraints on these paths would open the
room that the tree alignment needs.

A third attempt aligned the trees: two ``BUFx6f`` ahead of each slice's
clk pin in place of one, which moves the slices' registers later (not
committed).
Built at 6 threads together with a credit budget of 420 ps, it passed flat
timing (hold +9.9 ps inside a slice, inputs +20.0 ps, skew 106.8 ps at SS,
run ``top_two_delay_t6``); the 420 ps budget runs the wrong way (a smaller
output budget leaves the top less time) and failed the credit context, which
passed with the committed 540 ps.
Built again at the flow's 8 threads on the committed slice (run
``top_two_delay``), the top's registers came out 14.6 ps behind the slices'
mean at FF, and flat hold missed by 3.3 ps on the inputs again.
The top's tree moves by 20 to 35 ps between builds whose inputs differ
slightly, so a fixed delay ahead of the slices does not hold the alignment.
The tree builder lines the top's registers up with the slice's insertion
from its timing view, the slowest register's; lining them up with the
slices' mean, or sizing the delay from the built tree, is the next step.
The signed-off slice's SS view gives its clock pin a ``min_clock_tree_path``
of 295.9 to 371.0 ps and a ``max_clock_tree_path`` of 375.5 to 450.7 ps
(rising, over the input slew table), so its registers spread over about
80 ps, and the top that is balanced to the latest of them has its own
registers behind their mean by a part of that spread which moves with each
slice build.

The flat hold miss of 4.1 ps on the capture inputs therefore stays open on
the layout of commit 41a60b1, which is the one signed off below.

The input ports' hold after routing
-----------------------------------

Four more builds of the top, each on the slice of commit 41a60b1 and at the
flow's 8 threads, then ``make flat-timing`` (and ``make slice-budgets`` where
flat timing passed).

.. list-table::
   :header-rows: 1

   * - Build (run)
     - Top's final report, setup SS / hold FF
     - Flat setup, SS
     - Flat hold, FF
     - Top and slice clock means, FF
   * - Slices' registers lined up with the top's by measured delay buffers
       (``align_ff``, not committed)
     - +10.2 / +14.9 ps
     - -50.4 ps (inputs)
     - +9.9 ps
     - 493.5 and 510.6 ps; skew 123.6 ps at SS (FAIL)
   * - Gaps beside the input ports' registers for their hold cells
       (``hold_gaps``, not committed)
     - +11.9 / +15.6 ps
     - +18.2 ps
     - -5.3 ps at ``cap1_frame[94]``
     - 496.9 and 471.6 ps
   * - Placement density 0.50 in place of 0.60 (``density_50``, not committed)
     - +7.6 / +18.1 ps
     - +19.5 ps
     - +3.8 ps (func), -5.3 ps at ``scan_in[34]`` (shift)
     - 461.1 and 429.8 ps
   * - A second hold round on the extracted wires in the ECO stage
       (``eco_port_hold``, commit a153892)
     - +5.0 / +18.3 ps
     - +21.5 ps
     - +6.5 ps (func, ``rec_tready``), +1.8 ps (shift, ``scan_in[33]``)
     - 498.2 and 473.6 ps

**Measured alignment.**
The slice's view session wrote its registers' mean clock latency behind the
clk pin (182.0 ps at FF, 337.0 ps at SS), and the top's tree stage added
``BUFx6f`` ahead of each slice's clk pin until that mean met the top's
registers' mean at FF, measured on the placement's wire estimates; the ECO
stage would add more on the extracted wires.
The estimates put the top's registers at 538.0 ps, against 493.4 ps once
extracted, so the tree stage added five or six buffers to each slice, and the
slices' registers ended 9 to 23 ps behind the top's at FF.
At SS the same buffers moved the slices 65 ps (flat means 890.8 against
825.6 ps): a cell delay grows about 1.9 times from FF to SS, while the
top's wire-heavy tree grows less, so one buffer count cannot line up both
corners.
The inputs, which count from the mean of all registers, then missed setup at
SS by 50.4 ps, and the skew reached 123.6 ps.
From the offsets of the release build (top behind by 14.8 ps at SS and
24.5 ps at FF) and the top's own slacks on the input paths (about 7 ps of
setup at SS and 10 to 15 ps of hold at FF), delay buffers ahead of the
slices leave a window of about 2 ps in which flat setup and flat hold at the
inputs both pass; this is arithmetic on those figures, not a build.

**The cause.**
In the release build the capture input ``cap1_frame[10]`` had 142.7 ps of
setup in the top's sign-off and 10.0 ps of hold, so its window was not short:
its hold cells were too few.
A scratch report on the ``hold_gaps`` build's ECO database showed the same
for ``cap1_frame[94]``: 141.0 ps of setup at SS and 15.6 ps of hold at FF,
and -14.4 ps of hold with the ports' minimum delays tightened by the port
hold margin (30 ps), which the ECO stage's hold repair aims at; 34 endpoints
stood under 0 ps so.
The repair had ended at -7.9 ps on that measure, on the router's estimates
for the wires of its new cells; after detailed routing and extraction those
wires came out faster.
Gaps beside the registers (second row) did not help, since the cells were
placed; a lower density moved the miss to the scan inputs.

**The fix.**
The ECO stage now runs a second round after its first extraction: the
ports' minimum delays tightened again, hold repair at the same margins on
the extracted wires, then an incremental detailed route and a new
extraction (``flow/eco_top.tcl``).
It added 2,290 hold cells; the router reported no violation.
Flat timing passes (last row), and the slice budgets pass with the same
least margin as before (2.2 ps, credit late, slice 4 at SS in shift).
The top's own setup fell from +8.7 to +5.0 ps in the flow's final report.
The weakest flat figure is now the chain input ``scan_in[33]`` in the shift
mode (+1.8 ps): the flow times the func mode only, where the scan inputs are
false paths, so no repair pads them, and their hold in flat timing is what
the placement gave.

The clean ``make signoff`` of commit a153892 (run ``release_1_0``) built the
same top again and repeated these flat figures to the tenth of a picosecond;
the top's own sign-off read +3.8 ps of setup at SS, 3.2 ps less than before
the second round, on the capture input ``cap0_frame[64]``.
