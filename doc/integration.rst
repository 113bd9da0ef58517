Integration notes
=================

Porthmadog-TBM (``tbm_top``) is one hard block of the emulator module on
ASAP7.
It takes two capture ports from the processor array on its west edge, sends
one record stream to the trace memory controller from its east edge, and is
configured over a register ring on its south edge.
Port timing, protocols and registers are given in the interface document.
This note lists what the surrounding chip must provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - west
     - 952.4 ps (1.05 GHz)
     - 10 ns
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - south
     - 4.0 ns (250 MHz)
     - 10 ns
     - asynchronous to ``clk``

The block builds its own ``clk`` tree across both levels, with its root at
the centre of the hub band.
Every port budget counts from the mean arrival of the port's clock at the
block's registers, not from the clock pin: the capture ports and the record
stream from that of ``clk``, the ring ports from that of ``ring_clk``.
The top's SDC and the sign-off both use this reference.
Its arrival behind the clock pin over the registers of both levels, from
flat timing of run release_1_4 (the layouts of commit b3630f3), is the same
in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 760.2 ps
     - 432.8 ps
   * - ``ring_clk``
     - 627.8 ps
     - 364.2 ps

The clocks of the processor array, the trace controller and the ring
controller must reach their registers balanced to that arrival, with their
skew to it inside the port budgets.
Every crossing between the two clocks is inside the block.

Resets
------

``rst_n`` (west edge) and ``ring_rst_n`` (south edge) are active low and may
be asserted at any time, without a clock.
Each is synchronized inside every level, so release need not be aligned to a
clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
   * - both together
     - the longer of the two

Either clock may start first.
Each reset must be held for its minimum length once its own clock runs.
Frames pass while ``ring_clk`` is stopped.

A reset of one domain leaves the other running.
``rst_n`` empties the capture FIFOs, the slices and the record path, disables
every ``SLICE_MAP`` entry and every engine, and clears the counters.
The microcode words are kept.
``ring_rst_n`` loses only a ring packet in flight.
While ``rst_n`` is low, a ring access to a ``clk``-side register ends with
status RESET.

Processor array
---------------

The array drives ``cap0_*`` and ``cap1_*`` with one frame per bus and design
cycle.
It must follow these rules:

* Clear its credit count for both ports while ``rst_n`` is low.
* Send a frame only while it holds a credit, and spend one credit per frame.
  Each port starts with 3 credits, returned as pulses on ``capN_credit``
  from the third ``clk`` edge after ``rst_n`` rises.
* Treat each cycle with ``capN_credit`` high as one credit, usable from the
  next cycle. To sustain one frame a cycle on a port, the array must be able
  to send in the cycle after a credit pulse, because 3 credits cover the
  loop only without further registers on the array side.
* Zero the reserved bits 511:465 of every frame. The block does not capture
  them.
* Send every frame of one bus on the same port, the one that the bus's
  ``SLICE_MAP`` entry names. Frames on the other port are counted and
  dropped.

A frame sent without a credit while the capture FIFO is full is lost.
When the record stream is held off for long, the capture credits stop on
both ports.

Trace memory controller
-----------------------

The controller takes ``rec_tvalid``, ``rec_tdata[255:0]`` and
``rec_tkeep[31:0]`` and drives ``rec_tready``, with the AXI4-Stream rules.
A beat carries one record (``rec_tkeep`` ``0000FFFF``, upper half not
defined) or two (``FFFFFFFF``).
There is no ``TLAST``, and records are not grouped into packets.
Records of one slice arrive in order, and each carries its bus tag.
The module can produce up to two records a cycle, so the controller should
accept a beat in every cycle to avoid slowing the capture ports.

Ring controller
---------------

The ring controller drives ``ring_in_valid`` and ``ring_in_data[15:0]`` and
receives ``ring_out_valid`` and ``ring_out_data[15:0]`` on ``ring_clk``.
It must follow these rules:

* Send a packet as four flits on consecutive cycles, and send a new packet
  only after the response to the previous one has left ``ring_out``.
* Wait at least 3 ``ring_clk`` cycles after ``ring_rst_n`` rises before the
  first flit, because the reset synchronizers of the nine nodes may release
  one cycle apart. A packet sent earlier can be cut short on its way.
* Give up on a packet after a timeout, because a packet is lost without a
  response if ``ring_rst_n`` falls while it is on the ring, or if it reaches
  a node that still holds another.
* Use a new sequence number for each packet and discard a response whose
  sequence number is not that of the packet outstanding, so that a late
  response is not taken for the next one.
* Retry an access that ends with RESET after ``rst_n`` has ended.
* After ``rst_n``, write the ``SLICE_MAP`` entries, load the microcode of
  each engine if it has not been loaded since power-up, and then enable the
  engines, enabling a slice's engines only while its bus has no transaction
  outstanding.
* Poll ``ENGINE_READY`` before relying on an engine. The clear takes 129
  ``clk`` cycles, which is longer than one ring access.

The longest round trip is a microcode access on slice 7, about 28
``ring_clk`` cycles in ``func`` mode from the header at ``ring_in`` to the
last response flit at ``ring_out``.
The header takes 8 cycles to reach slice 7, the node takes 6 to collect the
packet and raise its request, the two synchronizers and the access take
about 6, and the response takes 8 to be sent and leave through the ring head.
A timeout of 64 ``ring_clk`` cycles therefore leaves more than twice the
margin.

Scan
----

``scan_en`` selects the ``shift`` mode, in which both clocks run at 10 ns and
every clock gate is open.
The top has 38 chains on ``scan_in[37:0]`` and ``scan_out[37:0]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - ``4 s``, ``4 s + 1``, ``4 s + 2``
     - ``clk``
     - slice ``s`` (0 to 7), its ``clk`` flip-flops in three stripes
   * - ``4 s + 3``
     - ``ring_clk``
     - slice ``s``, its ring node
   * - 32 to 36
     - ``clk``
     - the top's own ``clk`` flip-flops
   * - 37
     - ``ring_clk``
     - the top's ring head

The scan flip-flops have an inverted output only, so each chain inverts at
every stage, and the test pattern generator must account for it.
The synchronizer flip-flops are not scanned.
The chain lengths of the last placement runs are below.
They move with the netlist until the RTL is frozen, and the slice's chains
repeat in all eight instances.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops in each
   * - ``4 s`` to ``4 s + 2``
     - 6,348 or 6,349
   * - ``4 s + 3``
     - 168
   * - 32 to 36
     - 2,907 or 2,908
   * - 37
     - 184

The longest chain takes 6,349 shift cycles, 63.5 us at 10 ns.

Floorplan
---------

The outline is a rectangle 1.4 times taller than wide, with its long west
edge facing the array.
The first top floorplan, built from the two-engine slice, is 421.63 x
590.49 um.
This and the keep-out position below are estimates until the slice hardens.

The chip team's process and thermal monitor is placed inside the outline.
Its 30 x 30 um keep-out is centred 0.4 of the width from the west edge and
0.55 of the height from the south edge.
The block holds no cells and no M1 to M4 routing within the keep-out and its
5 um halo, a 40 x 40 um square.
In the first floorplan this square spans x 148.65 to 188.65 um and y 304.77
to 344.77 um from the south-west corner.
The block's own wires on M5 to M7 and its power mesh on M8 and M9 pass over
it.

The pins of the routed top (commit b3630f3) are placed as below, measured
from its final DEF by ``make pin-order``, which lists every pin with its layer,
edge, position and order along the edge.
Positions are from the south-west corner of the 423.360 x 592.920 um die,
northward on the west and east edges and eastward on the south edge.
Neighbouring pins are mostly 0.288 um apart on the west edge (0.336 um at
70 steps), 0.384 or 0.336 um on the east edge and 1.872 um on the south
edge, and the north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
     - Order
   * - ``clk``, ``rst_n``
     - west
     - M4
     - 145.548, 145.836
     - the two southernmost pins of the edge
   * - ``cap0_valid``, ``cap0_frame[511:0]``, ``cap0_credit``
     - west
     - M4
     - 146.124 to 295.548
     - ``cap0_valid`` first, then ``cap0_frame[0]`` nearest the south end,
       ascending northward, and ``cap0_credit`` last
   * - ``cap1_valid``, ``cap1_frame[511:0]``, ``cap1_credit``
     - west
     - M4
     - 295.836 to 445.212
     - as ``cap0``, directly north of it
   * - ``rec_tready``, ``rec_tvalid``, ``rec_tkeep[31:0]``, ``rec_tdata[255:0]``
     - east
     - M4
     - 240.780 to 349.980
     - ``rec_tready`` and ``rec_tvalid`` southernmost, then ``rec_tkeep[0]``
       to ``[31]`` and ``rec_tdata[0]`` to ``[255]``, ascending northward
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - south
     - M5
     - 106.764 to 136.764
     - ``ring_in_valid`` westernmost, then ``ring_in_data[0]`` ascending
       eastward
   * - ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - south
     - M5
     - 138.636 to 142.380
     - in this order eastward
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - south
     - M5
     - 144.252 to 284.748
     - ``scan_in[0]`` to ``[37]``, then ``scan_out[0]`` to ``[37]``,
       ascending eastward
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - south
     - M5
     - 286.620 to 316.572
     - ``ring_out_valid`` first, then ``ring_out_data[0]`` ascending
       eastward

Power
-----

The block has one supply pair (``VDD``, ``VSS``).
Its supply pins are the M9 straps of its mesh, 1.6 um wide at a pitch of
10 um, over M8 straps 2.0 um wide at a pitch of 6.4 um.
The chip feeds them through an array of bumps with 16 um pads.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads on the M9 straps at
     - Pitch in x and y
     - Bumps on the die
   * - ``VDD``
     - x = 29.28 + 40 i um, rows at y = 31 + 40 j um
     - 40 um
     - 140
   * - ``VSS``
     - x = 36.08 + 40 i um, rows at y = 11 + 40 j um
     - 40 um
     - 150

The arrays are registered to the slices' centres, so pads of opposite rails
are at least 21.1 um apart, centre to centre, and 16 um pads keep 5 um
between them.
The static IR drop limit of 3% per rail is split into 2.0% from the bumps to
the slice pins and 1.0% inside each slice.
The bump pitch is set for an estimated 2.7 W/mm2 (eight slices at an assumed
80 mW each and about 40 mW for the top's own logic, on 0.249 mm2), which
gives an estimated 1.4% in the top and room for about 0.95 W in all.
For analysis, each 128x64 or 64x64 macro draws 4 mW and each 64x28 macro
2 mW.
With two engines per slice the module has 80 macros (64 of 128x64 and 16 of
64x28), 288 mW together.
The sign-off power runs with the workload's activity give 102.2 mW at TT for
a slice, whose memories' Liberty views charge every clock edge on top of the
figures above, and 849.2 mW for the module (run release_1_4).
Sign-off IR reads 0.68% on VDD and 0.64% on VSS in the slice, fed at the
top's M7 landings, and 1.52% on VDD and 1.74% on VSS in the top, fed at the
bumps, so the two levels add to 2.20% and 2.37% against 3% (run
release_1_4).
Both rest on the memories' assumed power and are estimates.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final layouts
into ``build/handoff``, with one folder for each level and one for timing.
It runs no layout stage when the layouts are up to date, and it fails when a
view is missing, empty, cut short or cannot be read back.
Each Liberty file is read in OpenSTA, each LEF, netlist and SPEF in OpenROAD
(the netlist linked against the kit's LEFs and, at the top, the slice's
abstract and SS view), and each GDS in KLayout.
``make handoff-check`` repeats the check on the folder as it stands.
The flat timing reports are copied only after ``make flat-timing`` passes.
``make -k handoff`` wrote and read back all 45 views (the 23 of both
levels, the pin order and the 22 flat timing reports) in run release_1_4, a
clean clone of commit 5b55a68 with the design of commit b3630f3.

The slice's folder, ``tbm_slice``:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Built by
   * - ``tbm_slice.gds``
     - layout with the kit's cells merged; the memories stay empty cells
     - ``make final-slice`` (GDS merge)
   * - ``tbm_slice.lef``
     - abstract, 196.614 x 113.400 um, pins on M5 and the supply pins on M6,
       every layer up to M6 closed
     - ``make final-slice`` (SS view session)
   * - ``tbm_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models in ``func`` mode, one corner a session, without input
       drivers (estimates, see below)
     - ``make final-slice`` (view sessions)
   * - ``tbm_slice.v``
     - final netlist with fill, taps and scan
     - ``make final-slice`` (final stage)
   * - ``tbm_slice.spef``
     - parasitics extracted by OpenROAD from the final DEF
     - ``make final-slice`` (extraction)
   * - ``tbm_slice.def``
     - final placed and routed layout
     - ``make final-slice`` (final stage)
   * - ``tbm_slice_func.sdc``, ``tbm_slice_shift.sdc``, ``tbm_slice.sdc``
     - constraints of each mode and the part they share
     - committed
   * - ``tbm_slice_budgets.tcl``
     - port budgets that the slice's SDC reads
     - ``make budgets-slice``, committed

The top's folder, ``tbm_top``:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Built by
   * - ``tbm_top.gds``
     - layout with the kit's cells merged and each slice copy an instance of
       the slice's own cell
     - ``make final-top`` (GDS merge)
   * - ``tbm_top.lef``
     - abstract, 423.360 x 592.920 um, 1,435 pins, the supply pins on the M9
       straps, every occupied layer closed
     - ``make handoff-top`` (``flow/views_top.tcl``, SS session)
   * - ``tbm_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models in ``func`` mode, one corner a session, with the slices
       as their views of the same corner and without input drivers
       (estimates, see below)
     - ``make handoff-top`` (``flow/views_top.tcl``)
   * - ``tbm_top.v``
     - final netlist; the slices are instances of ``tbm_slice``
     - ``make route-top`` (final stage)
   * - ``tbm_top.spef``
     - parasitics of the top's own nets
     - ``make route-top`` (final stage)
   * - ``tbm_top_func.sdc``, ``tbm_top_shift.sdc``, ``tbm_top.sdc``
     - constraints of each mode and the part they share
     - committed

The timing folder, ``timing``:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Built by
   * - ``flat_timing.rpt``, ``clock_skew.rpt``
     - verdicts of flat timing over both levels and of the main clock's skew
     - ``make flat-timing``
   * - ``MODE_CORNER.summary``, ``.setup.rpt``, ``.hold.rpt``,
       ``.annotation.rpt``, ``.latency.tsv``
     - for ``func`` and ``shift`` at SS and FF: slack figures, worst paths,
       parasitic coverage and the ``clk`` arrival at every register
     - ``make flat-timing``
   * - ``tbm_top_pin_order.csv``
     - the top's pins in order along each edge
     - ``make pin-order``

The flat electrical reports list violators only and are empty on a clean
layout, so they are not handed off.

The SDC files source ``/opt/signoff/sdc.tcl`` and, for the slice,
``views/tbm_slice_budgets.tcl``, and are read from the project's root.
The timing models cover the ``func`` mode.
In it the scan inputs and ``scan_en`` carry no arc, and neither do the
capture frame bits that the design does not use (the AW and AR cache, prot
and qos in bits 104:94 and 169:159, and the reserved bits 511:465), nor the
upper half of ``rec_tkeep``.
A model leaves out the exceptions that name ``-through`` or ``-to`` points,
so it can be tighter than the SDC.
Shift timing is given by the SDC and the flat reports.

The memories have only a typical timing view, which the constraints derate
by 10%.
Every figure on a path through a memory is therefore an estimate: the
slice's timing models, the top's timing models, which contain the slice's,
and the flat reports where their paths cross a memory.
