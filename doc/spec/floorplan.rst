Floorplan, power and clock structure
====================================

The monitor is built in two levels.
The slice is hardened once, with its pins on one long edge, and is placed
eight times in the top, in two columns of four rows around a hub band that
holds all of the top's own logic.
Every size below is computed by the flow scripts from the synthesized
netlist or the slice abstract, so the figures move with the measured area.
The figures in the tables were measured on the run named with them.

Slice
-----

Outline
~~~~~~~

The slice's core holds its cells and macros at 62% utilization.
The cell area is counted with every flip-flop at the size of its scan twin
(``SDFHx1`` for ``DFFHQNx1``), because the swap happens after the outline is
fixed.
The outline is the lowest one that holds this core and obeys

.. math::

   w \ge 1.59\,h + 13.6

where *w* and *h* are the slice's width and height in um.
The rule comes from the top (see `Top outline`_): it is the condition under
which the eight slices, the band and the keep-out fit in a top outline of
W = 2w + 30 and H = 1.4 W.
The slice is made 2 um wider than the rule asks, which leaves the top a few
micrometres at its north and south ends for its core margin and for
snapping the rows to the grid.

The die is 1.08 um larger than the core on the north edge and 0.54 um on the
others.
The north margin holds the pins clear of the M5 straps, which end at the
core.

Macros
~~~~~~

The engine clusters stand along the south edge, one to a slot of equal width.
In each cluster the ID table stands over one context store on the west and
the microcode store over the other context store on the east.
The west column is mirrored (MY) and the east column is not (R0), so every
macro's pin edge faces a 24 um channel between the two columns, where the
engine's logic is placed.
The ID table's read, the selection against the updates in flight and its
write all happen in that channel, which keeps the lookup-update loop short.

The two record buffers are stacked at the north-east corner, unmirrored, so
that their pins face the record builder, which sits behind the record pins.
Macros keep a 1 um halo free of rows.

Every macro pin sits on an M4 track, which the router needs to reach it.
Macro origins therefore stand on a grid of 0.432 x 2.16 um, the common grid
of sites, rows and the M4 and M5 tracks, and the floorplan stops if a pin is
off the M4 tracks.
The macros' obstructions end at M4, so a pin that also lies under an M5 track
is reached by a via stack from above, and the stacks of neighbouring pins,
48 nm apart, break the cut spacing.
The unmirrored macros, whose pins are on their west edge, are therefore
placed 32 nm east of that grid, which puts their pins between the M5 tracks
as the mirrored macros' east-edge pins are.
A 2 um strip along each pin edge is a soft placement blockage, so that wires
leave the pins on M4 before they turn.

Pins
~~~~

All ports are on the north edge, on M5, at the pitch of the M5 tracks
(0.048 um) or a multiple of it.

.. list-table::
   :header-rows: 1

   * - Part of the north edge
     - Ports
   * - west half
     - ``frame_valid``, ``frame_data[511:0]``, ``frame_credit``
   * - middle 12 um
     - ``ring_in_*``, ``ring_out_*``, ``clk``, ``rst_n``, ``ring_clk``,
       ``ring_rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - east half
     - ``rec_ready``, ``rec_valid``, ``rec_data[127:0]``

The 514 frame pins share about 92 um of edge, one every 0.18 um, which is
3.7 M5 tracks.
The pins therefore take about one M5 track in four along that part of the
edge.

Power grid
~~~~~~~~~~

The slice has M1 and M2 rails on every row, M5 straps of 0.12 um at a pitch of
4.32 um and M6 straps of 0.288 um at a pitch of 2.16 um.
The M6 straps are the slice's supply pins, 52 a rail.
Over every macro the M5 straps are replaced by straps of 0.216 um at a pitch
of 0.864 um, which join the macro's M4 supply bars and the M6 straps above.
Signals route on M2 to M6.

The slice's share of the static IR limit is 1.0% of the supply, and the top's
is 2.0% (see `IR split`_).
The top feeds the slice only where its M7 straps cross the slice's M6 straps.
Over the slices the M7 straps stand at half the die's pitch, so that each M6
strap has a landing every 7.392 um: 27 columns a rail, VDD at x = 2.200 um
plus multiples of 7.392 um and VSS 1.12 um west of each.
The slice's sign-off IR run is fed at exactly those points, 1,404 on VDD and
1,406 on VSS, read from the routed top (``make slice-sources``), so the drop
along the M6 straps between landings counts in the slice's share.

The slice draws 102 mW at TT in the workload run, 88 mW of it in the ten
macros (their Liberty views charge each clock edge, and the analysis adds the
specification's 4 mW for a 128x64 macro and 2 mW for a 64x28 one).
That current leaves each macro through the cuts where its M4 bars meet M5
(11.8 ohm a cut), so the dense M5 straps over the macros halve the drop there,
and the short landing pitch halves the run along M6.
With the earlier grid (M6 at 4.32 um, no straps of its own over the macros,
landings every 14.784 um) sign-off read 1.82% on VDD and 2.06% on VSS at the
microcode stores; the run record of the slice's power grid gives the trials.

Clock structure and scan
~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``ring_clk`` enter on the middle of the north edge.
Synthesis keeps every clock gate that the RTL places through
``tbm_clock_gate`` and adds ``ICGx1_ASAP7_75t_R`` gates for register enables
of four bits or more, each with its test enable on ``scan_en``.

Every flip-flop is mapped to a ``DFFHQN`` cell and swapped for its ``SDFH``
twin after the floorplan, except the first stage of each ``tbm_sync`` and the
two stages of each reset synchronizer, which have an asynchronous clear and no
scan twin.
``SDFH`` has only an inverted output, so the chains invert at every stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order
   * - 0, 1, 2
     - ``clk``
     - the ``clk`` flip-flops split by x into three stripes of equal count
   * - 3
     - ``ring_clk``
     - all ``ring_clk`` flip-flops

After global placement each stripe is ordered in bands of 2.16 um, down its
west half and back up its east half, so that every chain starts and ends near
the scan pins on the north edge.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

Each clock gets one tree of ``BUFx12_ASAP7_75t_R`` to ``BUFx4f_ASAP7_75t_R``
buffers, built for a skew of 30 ps and a slew of 60 ps at the register pins
at SS, which keeps the slew at TT under the 60 ps that sign-off allows.
The tree is routed on M4 to M6 and priced on M5, whose resistance is a third
of the platform's default clock wire.
The macros' clock pins stay on the tree, which balances them with the
registers around them (within 15 ps of the registers' mean arrival in the
first tree).
A clock gate that drives ten registers or fewer gets one buffer of its own,
so that no gated clock is left without a tree.

Every port that switches gets a buffer before the tree is built.
The repairs after the tree run with SS and FF loaded together and the layout
SDC, in which ``scan_en`` is not held by case analysis, so that the shift
paths get hold repair and ``scan_en`` a buffer tree.
Setup is repaired at SS with 40 ps in hand and hold at SS and FF with 5 ps.
After detailed routing the layout is extracted by OpenROAD, whose figures
agree with sign-off's.
Setup is repaired on those wires, with 10 ps in hand, by sizing cells and
swapping pins and thresholds only, because detailed routing can leave a few
long nets of the W-done port far behind their globally routed estimate.
Then every endpoint whose hold slack is under 10 ps at either corner gets
delay cells for the rest, counted at 10 ps a cell at FF and limited by the
endpoint's setup slack at 30 ps a cell at SS.
Only the new cells are placed, and only the nets of new, resized or moved
cells are routed again.
The routed result is extracted again, and setup is repaired once more in
the same way where it still misses, up to two more rounds.

Port budgets
~~~~~~~~~~~~

One set of budgets serves all eight copies of the slice.
Each budget is an input or output delay against the mean clock arrival at
the slice's registers, so the slice keeps the rest of the period after the
30 ps setup uncertainty.
The budgets are measured in the placed top (``make budgets-slice``), with the
slices as abstracts, wires estimated from the placement, and SS and FF timed
in one session.
Before measuring, the top puts a ``BUFx2_ASAP7_75t_R`` on every net that a
slice output drives and repairs its own side of every slice pin against a
150 ps aim, so the figures are what the top's repair reaches and not the
unbuffered wires of a placement that had no constraint on these pins.
The measurement and the budgets are written to ``views/tbm_slice_budgets.tcl``,
which both levels' SDC read and which is committed with its generator,
``scripts/slice_budgets.py``.

The late figure of an input is the latest arrival at the slice pin over all
eight slices, from the ideal edge of the launching register's clock.
The late figure of an output is the top's path from the slice pin to its
capturing register, with that register's setup time.
The early figures are the earliest arrival at an input, and for an output the
top's shortest path less the hold time.
Both the feed and record registers of the band and the slice's registers are
clocked by trees that are balanced to the slice's register arrival, but not
exactly, so every budget carries a margin of 50 ps for the top's clock skew
(about 5% of the period):

.. math::

   d_{max} = \lceil t_{late} + 50 \rceil_{10}, \qquad
   d_{min} = \lfloor t_{early} - 50 \rfloor_{10}

in ps, rounded outwards to 10 ps.
A negative minimum output delay asks the slice for that much hold time at
its output, and a negative minimum input delay lets the top's data arrive that
much before the slice's clock.

The table gives, for each group of slice ports, the top's figure that sets
each budget and the slice copy where it occurs.
The budgets from the placement were measured on an earlier placement of the
top, whose context tables were not kept.
The generator was run again on the placement of the layout of commit 58acedd
into a scratch copy, and its figures and the budgets that they would give are
listed beside the committed ones.
Its session loads SS and FF together and keeps the worse of the two for each
figure, so it does not name the corner.
Late figures are normally set at SS and early figures at FF.
Output figures are counted as above from the slack at the slice pin (late:
period less setup uncertainty less setup slack, early: hold slack plus hold
uncertainty).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Derivation from the placement: late, early
     - Budget from the placement: max, min
     - Placement of 58acedd: late, early
     - Budget from those figures
   * - frame
     - ``frame_valid``, ``frame_data`` (input)
     - 309.8 ps (slice 3), 35.3 ps
     - 360 ps, -20 ps
     - 275.6 ps (slice 0), 36.0 ps (slice 2)
     - 330 ps, -20 ps
   * - credit
     - ``frame_credit`` (output)
     - 481.4 ps (slice 4), 39.3 ps
     - 540 ps, -20 ps
     - 486.9 ps (slice 4), 36.2 ps (slice 1)
     - 540 ps, -20 ps
   * - record
     - ``rec_valid``, ``rec_data`` (output)
     - 431.9 ps (slice 0), 18.7 ps
     - 490 ps, -40 ps
     - 402.1 ps (slice 3), 17.8 ps (slice 5)
     - 460 ps, -40 ps
   * - ready
     - ``rec_ready`` (input)
     - 411.5 ps (slice 7), 65.8 ps
     - 470 ps, 10 ps
     - 352.6 ps (slice 4), 81.2 ps (slice 6)
     - 410 ps, 30 ps
   * - ring
     - ``ring_in_*`` (input)
     - 622.9 ps (slice 0, from the ring head), 47.6 ps
     - 2,330 ps, -10 ps
     - 616.4 ps (slice 0), 47.7 ps (slice 2)
     - 2,320 ps, -10 ps
   * - ring
     - ``ring_out_*`` (output)
     - 228.4 ps (slice 7, to the ring head), 65.2 ps
     - 2,330 ps, 10 ps
     - 166.7 ps (slice 7), 17.7 ps (slice 7)
     - 2,320 ps, -40 ps
   * - scan
     - ``scan_in`` (input, shift mode)
     - 2,509.9 ps (slice 3), 68.6 ps
     - 2,560 ps, 10 ps
     - 2,494.9 ps (slice 3), 117.8 ps (slice 7)
     - 2,550 ps, 60 ps
   * - scan
     - ``scan_out`` (output, shift mode)
     - 2,623.5 ps (slice 3), 64.7 ps
     - 2,680 ps, 10 ps
     - 2,629.8 ps (slice 3), 64.3 ps (slice 7)
     - 2,680 ps, 10 ps
   * - reset
     - ``rst_n``, ``ring_rst_n`` (input, no early figure)
     - 646.7 ps (slice 4)
     - 250 ps (maximum delay)
     - 640.2 ps (slice 4)
     - 260 ps

The placement underestimated the wires that reach the slices of rows 1 and
4 over the slices of rows 2 and 3 on M7, where no repeater can stand: on the
routed top of commit 58acedd their frame inputs arrived up to 545 ps after
the slices' mean register arrival, against the 360 ps budget.
The budgets were therefore measured again on the routed top
(``make budgets-slice-routed``): each budget whose worst context, found by
the budget check below, kept less than 20 ps moves out by the difference,
and the slice was signed off with the result.

.. list-table::
   :header-rows: 1

   * - Budget
     - From the placement
     - Committed, after the routed top
     - Worst routed context before the change
   * - ``frame_in_max``
     - 360 ps
     - 570 ps
     - -185.3 ps (slice 7, SS)
   * - ``scan_in_max`` (shift)
     - 2,560 ps
     - 2,600 ps
     - -16.2 ps (slice 4, SS)
   * - ``rec_out_max``, ``rec_out_min``
     - 490 ps, -40 ps
     - 500 ps, -50 ps
     - +18.7 ps, +14.7 ps
   * - ``rec_ready_in_max``
     - 470 ps
     - 480 ps
     - +12.3 ps
   * - ``ring_out_min``
     - 10 ps
     - 0 ps
     - +12.8 ps
   * - ``scan_out_min`` (shift)
     - 10 ps
     - -10 ps
     - +8.2 ps

The slice's macro grid then changed (one row of cuts under its macro
straps), both levels were built again, and the same step on that routed top
(commit 41a60b1) moved three budgets once more:

.. list-table::
   :header-rows: 1

   * - Budget
     - Before
     - Committed
     - Worst routed context before the change
   * - ``frame_in_max``
     - 570 ps
     - 610 ps
     - -17.0 ps (slice 4, SS)
   * - ``rec_out_min``
     - -50 ps
     - -60 ps
     - +16.8 ps (slice 5, SS)
   * - reset maximum delay
     - 250 ps
     - 240 ps
     - +13.4 ps (slice 4, SS, ``ring_rst_n``)

The same step moved budgets on the routed tops of the repaired RTL, first
on the top of commit ce4b304, and then on the top of commit 6b554b8, the
first whose ECO and final steps read the top's parasitics from the same
extraction as sign-off:

.. list-table::
   :header-rows: 1

   * - Budget
     - Before
     - Committed
     - Worst routed context before the change
   * - ``credit_out_max``
     - 540 ps
     - 570 ps (ce4b304)
     - -4.5 ps (slice 7, SS)
   * - ``scan_in_max`` (shift)
     - 2,600 ps
     - 2,660 ps (ce4b304)
     - -30.3 ps (slice 3, SS)
   * - ``scan_out_min`` (shift)
     - -10 ps
     - -30 ps (ce4b304)
     - under the 20 ps guard
   * - ``rec_out_max``
     - 500 ps
     - 530 ps (4e325be)
     - -8.6 ps (slice 0, SS, ``rec_valid``)
   * - reset maximum delay
     - 240 ps
     - 190 ps (4e325be)
     - -24.8 ps (slice 4, SS, ``ring_rst_n``)
   * - ``frame_in_min``
     - -20 ps
     - -30 ps (4e325be)
     - +13.3 ps (slice 0, SS)
   * - ``ring_out_min``
     - 0 ps
     - -20 ps (4e325be)
     - +7.5 ps (slice 7, FF)

The other budgets are as the tables above give them.
The slice keeps what the budgets leave of each period after the 30 ps setup
uncertainty: 312 ps for the frame inputs, 442 ps for ``rec_ready``, 392 ps
for the record outputs, 352 ps for ``frame_credit``, 1,640 ps on each side
of the ring and, in the shift mode, 7,310 ps for ``scan_in`` and 7,290 ps for
``scan_out``.

Between slices the ring has no register in the top, so one slice's output
delay and the next slice's input delay cover the same path.
The two ring budgets are therefore set equal and together cover the ring
period less its uncertainty, the longest top-side ring delay (622.9 ps) and
the skew margin.
Each slice then keeps 1,640 ps on either side, and the ring head's own
registers fit within the same budgets.

The scan figures include the top's own 380 ps budget at its scan pins.
Scan data moves only in shift mode, with both clocks at 10 ns.
In the functional mode the scan inputs take the frame inputs' budget and the
scan outputs the record outputs' budget, which the slice meets because its
chains start and end beside the pins.
``scan_en`` is held by case analysis in both modes.
The layout's repair stages time it with the frame inputs' budget, so that it
gets a buffer tree and the shift paths get hold repair.

``rst_n`` and ``ring_rst_n`` are asynchronous and reach only the reset
synchronizers.
The top bounds each reset to one ``clk`` period from its own pin, so that
both stages of every synchronizer clear in the same cycle.
Its longest wire to a slice is 646.7 ps (slice 4), so the slice's share is
952.4 - 646.7 - 50 ps, 250 ps after rounding, 240 ps since the routed
top of commit 41a60b1 and 190 ps since the top timed on sign-off's
extraction (tables above), bounded by
``set_max_delay -ignore_clock_latency`` with no hold check.
Every crossing between ``clk`` and ``ring_clk`` inside the slice is bounded
to one ``clk`` period in the same way.

``clk`` and ``ring_clk`` have no delay budget.
The top's tree delivers each with a slew of at most 60 ps at the slice pin,
and balances its own registers against the slice's insertion delay, which
the slice's timing views carry in their clock arcs.

Budget check on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-budgets`` compares every slice pin of the routed top with the
committed budgets, for each of the eight copies, at SS and FF in both modes.
The top is timed on its own extracted wires with the slices as their timing
views, which gives the arrival time at each slice input and the required time
at each slice output.
The slice's mean register arrival *M* of each clock, midway between early and
late as sign-off counts it and without memories, comes from the flat session
of the same mode and corner.
The slice's SDC counts a maximum delay from its reference register's late
clock arrival and a minimum delay from its early one, which with the 5%
derate on the slice's own tree is *M* plus or minus *δ*, 5% of the slice's
insertion delay (*M* less the mid arrival at the slice's clock pin).
With *P* the period, *U* = 30 ps and *u* = 8 ps the setup and hold
uncertainty, a context is within its budget when

.. list-table::
   :header-rows: 1

   * - Pin
     - Late (setup)
     - Early (hold)
   * - input
     - latest arrival <= *M* + *δ* + *d*\ :sub:`max`
     - earliest arrival >= *M* - *δ* + *d*\ :sub:`min`
   * - output
     - required time >= *P* + *M* - *δ* - *d*\ :sub:`max` - *U*
     - early required time <= *M* + *δ* - *d*\ :sub:`min` + *u*
   * - ring input driven by another slice (func)
     - *A* + *w* <= *M* + *δ* + *d*\ :sub:`max`, with *A* = *M'* - *δ'* + *P* - *d'*\ :sub:`max` - *U*
     - *A* + *w* >= *M* - *δ* + *d*\ :sub:`min`, with *A* = *M'* + *δ'* - *d'*\ :sub:`min` + *u*
   * - reset input
     - latest arrival from the top's pin <= 952.4 ps - the reset budget
     -

The required times are the top's own, so they include its uncertainty, and
the output's condition is the slice's promise from its own sign-off.
For the ring, *M'*, *δ'* and *d'* belong to the driving slice's output and *w*
is the top's wire between the two pins (the latest or earliest arrival at the
input less that at the output).
The two ring budgets cover one ``ring_clk`` period together only at 4 ns, so
in the shift mode each ring input is held against its neighbour's own output
timing from the view.
Outside the shift mode the top's scan ports are false paths, and the scan pins
are compared only where a path is timed.
Pins without a timing arc in the slice's views (unused frame bits and the
reserved record bits) are not compared.
The margin is the amount by which the condition holds.
The check fails on any negative margin, on a slice pin outside the groups
above, and on a pin of a group that lacks its figure.

Top
---

Top outline
~~~~~~~~~~~

The top is W wide and H = 1.4 W tall, with the long west edge facing the
processor array.
The two slice columns are separated by a plain channel of at most 12 um, with
a 10 um strip on the west edge and 8 um on the east edge:

.. math::

   W = 2w + 30

Rows 1 and 2 are placed R0 below the band, and rows 3 and 4 are placed MX
above it, so that every slice's pin edge faces the band or a channel.
Row 1 stands at the lowest row at which its slices' 1 um halo passes the
core's south edge, so that no strip of the top's grid is left below the
slices, and the band grows by what that frees.
The slices stand on the 0.27 um row grid, so a 12 um channel is rounded down
to 44 rows, and the channels between rows 1 and 2 and between rows 3 and 4
are 11.88 um wide.
The columns stand on a multiple of the M7 strap pitch, which leaves 10.20 um
between them with the slice of release 1.1.
The floorplan check measures every channel between two slices against 12 um.

The process monitor's keep-out, 30 x 30 um with a 5 um halo, is centred at
0.4 W from the west edge and 0.55 H from the south edge.
Its halo must stay 4 um clear of row 3, whose lower edge is at H/2 + G/2 for
a band of height G, so

.. math::

   G \ge 2\,(0.55\,H + 20 + 4) - H = 0.1\,H + 48

The four rows, two channels and the band fit in H only while
0.9 H >= 4h + 72, and with W = 2w + 30 and H = 1.4 W that is the slice rule
w >= 1.59 h + 13.6.

The keep-out is a hard placement blockage and an M1 to M4 routing blockage.
The rows are cut one row height clear of it, so that no tap and no rail lands
in it.
The channels between slices carry soft placement blockages, so that only
repeaters land there.
The west strip has no rows beside the four slice rows, only beside the band.
The capture ports' wires run in it on M3, M5 and M7 to the band, and with
rows there the capture FIFOs spilled into the strip and global routing
overflowed where the wires turn east.

Band
~~~~

The band holds, from west to east, the capture FIFOs and the router, the
frame trunk, the feed registers beside each slice's frame pins, the record
registers, the merge tree, the ring head and the clock root at its centre.
The keep-out sits in the band's upper west part, so the horizontal traffic
passes under it on M1 to M4 and over it on M6.

The busiest crossing of the band is the frame trunk, 886 wires (the 443
stored bits of each port) from the router at the west end to the feed
registers of the east column.
Under the keep-out the band keeps 63 um of M2 and M4, and M6 runs over its
whole height.
That is about 1,300 M4 tracks and 1,680 M6 tracks, so the trunk uses about
30% of the horizontal tracks where it passes the keep-out.

The channel between the columns is 10.20 um wide and has 159 M7 tracks and
212 M5 tracks for the vertical wires that reach rows 1 and 4, beside the M7
tracks over the slices themselves.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - west
     - ``cap0_*``, ``cap1_*``, ``clk``, ``rst_n``
     - M4, spread over 300 um centred on the band
   * - east
     - ``rec_*``
     - M4, within the band
   * - south
     - ``ring_*``, ``scan_*``
     - M5, over the middle half of the edge

Clock tree
~~~~~~~~~~

``clk`` and ``ring_clk`` each get one tree from their pin.
Its sinks are the top's registers and clock gates and the clock pins of the
eight slices.
Each slice pin counts with the insertion delay that the slice's timing view
gives at that corner, so the tree lines the top's registers up with the
slices' registers rather than with the slices' pins.
The slices' pins are therefore reached about one slice insertion delay
(270 to 410 ps at SS) before the top's registers.
The tree is built from ``BUFx12f`` to ``BUFx24`` cells, because the far
slices are about 650 um from the ``clk`` pin and every port path pays the 5%
derates on the whole length of the tree.
Clock gates may be copied, so that each copy stands near its registers and
is clocked late enough for an enable that comes from a port
(``rec_tready``).

The tree meets the slices' late insertion delay, and with the delay buffers
ahead of the slices' pins the slices' registers come 5 ps behind the top's
at SS and 14 ps ahead of them at FF (commit 5e47403).
The port budgets count from the mean arrival at the registers, and in the
flat design the slices' 153,000 registers move that mean by about as much,
so at FF every input arrives earlier there than in the top's own timing.
Hold is therefore repaired with a margin of 15 ps, which the capture inputs
need.
A delay cell ahead of each slice's leaf buffer was tried instead, but the
slices' own trees move with every slice build, and with the next views it
put the slices 38 ps behind the top's registers at SS.

The tree is built with a skew limit of 30 ps and a slew limit of 60 ps at the
register pins, and its wires are estimated on M5.
Its nets keep the default spacing.
With double spacing, the wires into the ``clk`` pins of the row 4 slices
overflowed their gcells, where an M7 strap pair leaves two tracks beside the
pin.
The port budgets are then read again against the mean arrival at the top's
registers, and setup and hold are repaired with setup at SS and hold at SS
and FF.
Every capture input needs up to 90 ps of hold delay at FF, because its
budget has no minimum delay and the capture register sits at the mean, so
hold repair, and only hold repair, may use the ``HB`` delay cells that the
flow otherwise bars; setup and design repair took them for buffers while
they were free for a whole stage.
During hold repair the input and output ports' minimum delays are tightened
by a port hold margin of 20 ps, since flat timing counts them from the mean
of all registers, slices included, and reads port hold tighter than the
top's own timing at FF.
The repairs from the tree on read a layout SDC in which ``scan_en`` is free
and no path is timed from it, so that its nets are buffered for slew.
Held by case analysis, they read as quiet in the router's timer, which then
took their slew as met.

The ECO stage and the final step read the routed top's parasitics from its
DEF, extracted in the same way as the slice's and as sign-off's, because the
router's own extraction read long nets lighter (a capture input 23 ps
faster) than sign-off.
The ECO stage first evens the routed tree, and then moves each slice's chain
of delay buffers ahead of its ``clk`` pin by one buffer towards the pins'
mean arrival at SS, because the tree's long wires to the outer rows come out
slower on that extraction than the tree builder estimated (55 ps between the
rows before the step).
It then repairs hold twice: once on the routed wires, and once more on the
wires extracted after the first round is routed, because the routed wires of
new delay cells come out faster than the repair estimated them and left
capture inputs under the tightened margin.
After each round, the delay cells on paths within 30 ps of the top's own
setup limit step down one size where hold, with the ports tightened by 8 ps,
allows, since flat timing counts the capture inputs from a mean about 20 ps
later at SS.

Skew across both levels
~~~~~~~~~~~~~~~~~~~~~~~

The skew limit of 120 ps holds between any two ``clk`` registers or memory
clock pins of the module, in the top or in any slice.
``make flat-timing`` measures it on the flat design: each level's final
netlist, the top's SPEF, and the slice's SPEF read once for each of the eight
copies under its instance.
Each register is taken at the middle of its early and late arrival, as the
port budgets count it, and the skew is the spread from the earliest to the
latest at each corner.
The same sessions report setup and hold at SS and FF in both modes, and a
driver with loads but without parasitics fails them.

Power grid and IR split
~~~~~~~~~~~~~~~~~~~~~~~

The top has M1 and M2 rails and M5 and M6 straps like the slice, for its own
cells.
M7 straps of 0.544 um cross the whole die, and M8 and M9 straps form the
mesh, with the top's supply pins on M9.
The M8 straps are 2.0 um wide at a pitch of 6.4 um (one VDD and one VSS
strap each), the widest that the deck allows on M8 and the densest that its
spacing rule and the grid generator's pitch rule leave at that width.
The M9 straps are 1.6 um wide at a pitch of 10 um, so that every bump column
of both rails stands on a strap of its own rail.
Signals route on M2 to M7.

The M7 strap pitch P divides the column pitch, so that the straps cross all
eight slices at the same places:

.. math::

   P = \frac{w + 12}{\lceil (w + 12) / 15 \rceil}

rounded down to the 0.192 um grid on which the slices stand (the common
multiple of the M5 and M7 track pitches).
The column pitch is then a whole number of strap pitches, and the channel
comes out just under 12 um.

_`IR split`: the 3% static IR limit is shared as 1.0% inside the slice, from
the M7 landings to the cells, and 2.0% in the top, from the bumps to the
landings.
Because the slice's run is fed at the landings, the drop along its M6 straps
between landings is counted in the slice's share.

Bumps
~~~~~

The module is fed through an array of bumps with 16 um pads.
Each rail has one bump every 40 um in x and in y.
Sign-off draws each slice copy's current at the middle of each of its supply
pins, that is on a line through the slice's centre, and most of the top's
drop is on the M8 run from there to the nearest bump column of each rail.
The arrays are therefore registered to the slices' centres (x = 108.4 and
315.4 um): VDD pads stand on the M9 straps at x = 29.28 + 40 i um with rows at
y = 31 + 40 j um, and VSS pads on the straps at x = 36.08 + 40 i um with rows at
y = 11 + 40 j um.
Pads of opposite rails are at least 21.1 um apart, centre to centre, so round
pads of 16 um keep 5 um between them.
That gives 140 VDD and 150 VSS bumps on the die, written into the top's
sign-off configuration by ``make top-bumps``.
For the IR analysis each bump is five feed points along its strap, 4 um
apart, which spreads the current over the pad's 16 um as the pad's vias do.

The pitch follows from the top's 2.0% share.
For a mesh fed from a square array of points with pitch *p*, the largest drop
grows with the current density *J* and with the square of the pitch,

.. math::

   \Delta V \propto J\,R_s\,p^2

with *R_s* the mesh's sheet resistance per rail.
The M8 and M9 straps of 1.6 um at a pitch of 20 um give the same mesh for
which a drop of 1.3% was measured on ASAP7 at 1.6 W/mm2 and 50 um per rail,
with the points spread under a 16 um pad.
The module draws about 2.7 W/mm2: eight slices at the 80 mW assumed above and
about 40 mW for the top's own logic, on a die of 0.249 mm2.
At a pitch of 50 um the drop would then be 2.2%, over the share.
At 40 um it is

.. math::

   1.3\% \times \frac{2.7}{1.6} \times \left(\frac{40}{50}\right)^2 = 1.4\%

which leaves 0.6% for the power estimate, or room for about 0.95 W in all.

The sign-off IR run on the first routed top, with M8 and M9 straps of 1.6 um
at a pitch of 20 um, read 3.32% on VDD and 3.94% on VSS.
Sign-off feeds each slice copy at the middle of each of its supply pins, so
its current enters the top's grid at the nearest M7 strap and then spreads
over M8.
Most of the loss was in the M8 straps, and the mesh above now has wider and
denser M8 straps and M9 straps at 10 um.
The sign-off run on that grid (run ``top_ir_dense_m8``) read 1.21% on
VDD and 1.54% on VSS, with 427 mW in all at TT.

Each slice copy now counts at the 102 mW of its own sign-off run, and the
module draws 849 mW at TT.
With the M7 straps at half the pitch over the slices and the bump arrays
registered to the slices' centres, the top's sign-off IR reads 1.48% on VDD
and 1.71% on VSS (run ``top_signoff_power``), and the two levels add to
2.14% and 2.29% against the 3% limit.
After the slice's macro vias were mended, the release run (``release_signoff``)
reads 848.7 mW for the module, 0.657% and 0.638% in the slice and 1.48% and
1.71% in the top, which add to 2.14% and 2.35%; the release 1.0 run
(``release_1_0``) reads the same IR figures and 848.9 mW.

Measured figures
----------------

The figures below come from ``make report-slice abstract-slice report-top``
on the RTL with ``N_ENGINES`` = 2.
Setup and hold are placed timing at SS with 5% OCV and the SDC's
uncertainty, with ideal clocks and wires estimated from the placement.
The macros' timing rests on their typical-only views, so these figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Slice
     - Value
   * - synthesized cells
     - 52,372
   * - placed cells (with buffers and repairs, without taps)
     - 57,819
   * - cell area, macro area
     - 11,422 um2, 2,423 um2
   * - core, die
     - 194.67 x 111.24 um, 195.75 x 112.86 um
   * - utilization after placement
     - 64.4%
   * - setup WNS, TNS
     - -17.6 ps, -695 ps
   * - hold WNS (ideal clocks)
     - +22.1 ps
   * - trial global route overflow
     - 2 tracks

The routed slice comes from ``make final-slice`` on the committed RTL with
``N_ENGINES`` = 2 (53,498 synthesized cells, a die of 196.40 x 113.67 um).
Its timing is at SS and FF with OpenROAD's extraction of the routed
layout, which agreed with sign-off to 0.1 ps on an earlier layout; the
clock figures are the tree builder's estimates at SS.

.. list-table::
   :header-rows: 1

   * - Routed slice
     - Value
   * - cells after routing, taps included (SLVT share)
     - 73,234 (7.1%)
   * - cell area, utilization
     - 15,167 um2, 69%
   * - ``clk`` insertion delay, skew, largest register slew
     - 353.7 to 374.1 ps, 20.4 ps, 60.4 ps
   * - ``ring_clk`` insertion delay, skew, largest register slew
     - 190.9 to 199.1 ps, 8.2 ps, 35.6 ps
   * - global route overflow
     - none (tightest area 121% of what detailed routing can fill)
   * - router violations after detailed routing and after the repair
     - 0, 0
   * - setup WNS, TNS at SS
     - +52.0 ps, 0
   * - hold WNS at SS, FF
     - +28.3 ps, +9.2 ps
   * - delay cells added on the routed layout
     - 209

.. list-table::
   :header-rows: 1

   * - Top
     - Value
   * - die
     - 421.63 x 590.49 um
   * - band height
     - 107.46 um
   * - margin at the north and south ends
     - 3.78 um
   * - M7 strap pitch
     - 14.784 um
   * - keep-out with halo
     - x 148.65 to 188.65 um, y 304.77 to 344.77 um
   * - synthesized cells of the top's own logic
     - 37,678
   * - placed cells of the top's own logic
     - 47,893
   * - setup WNS, TNS of the top's own paths
     - +86.7 ps, 0 ps
   * - hold WNS (ideal clocks)
     - -5.5 ps
   * - trial global route overflow
     - 2 tracks

The top's figures are timed with the slices as abstracts without a timing
view, so no path into or out of a slice is timed yet.
Hold is repaired after the clock tree is built, so the ideal-clock hold
figures only show the paths that will need it.

The routed top below comes from ``make route-top flat-timing`` at commit
dda7413, with the routed slice's abstract, timing views, netlist and SPEF.
Setup and hold of the top are read on its extracted wires, with the slices
by their SS and FF views; flat figures take in every slice copy.
Paths through the slices' memories rest on typical-only views, so their
slack is an estimate.

.. list-table::
   :header-rows: 1

   * - Routed top
     - Value
   * - die
     - 422.98 x 592.38 um
   * - slice outline
     - 196.40 x 113.67 um
   * - band height, M7 strap pitch
     - 107.73 um, 14.784 um
   * - keep-out with halo
     - x 149.19 to 189.19 um, y 305.81 to 345.81 um
   * - cells of the top's own logic, without fill and taps
     - 71,549 (10,772 um2)
   * - global route overflow, router violations
     - 0, 0
   * - setup WNS at SS, hold WNS at FF
     - +15.9 ps, +17.9 ps
   * - flat setup WNS at SS, hold WNS at FF
     - +28.6 ps, +1.8 ps
   * - flat ``clk`` skew at SS, FF
     - 76.4 ps, 61.8 ps
