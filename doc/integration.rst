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

The block balances its own ``clk`` tree across both levels, with its root at
the centre of the hub band.
The capture ports and the record stream are timed against ``clk`` at the
block's ``clk`` pin, so the array and the trace controller must be clocked
from the same ``clk`` with their skew to that pin inside the port budgets.
The ring ports are timed against ``ring_clk`` at its pin.
Every crossing between the two clocks is inside the block.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time,
without a clock.
Each is synchronized inside the block, so release need not be aligned to a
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

A reset of one domain leaves the other running.
``rst_n`` empties the capture FIFOs, the slices and the record path, clears
``SLICE_MAP`` and disables every engine, so the ring controller must
configure the block again after it.
``ring_rst_n`` loses only a ring packet in flight.
While ``rst_n`` is low, a ring access to a ``clk``-domain register ends with
status RESET.

Processor array
---------------

The array drives ``cap0_*`` and ``cap1_*`` with one frame per bus and design
cycle.
It must follow these rules:

* Clear its credit count for both ports while ``rst_n`` is low.
* Send a frame only while it holds a credit, and spend one credit per frame.
  Each port starts with 3 credits, returned as pulses on ``capN_credit``
  after ``rst_n`` ends.
* Treat each cycle with ``capN_credit`` high as one credit, usable from the
  next cycle. To sustain one frame a cycle on a port, the array must be able
  to send in the cycle after a credit pulse, because 3 credits cover the
  loop only without further registers on the array side.
* Zero the reserved bits 511:465 of every frame.
* Send every frame of one bus on the same port, the one that the bus's
  ``SLICE_MAP`` entry names. Frames on the other port are counted and
  dropped.

The frame inputs have a budget of 380 ps after ``clk`` at the pins, and
``capN_credit`` leaves 380 ps before the next edge for the array to capture
it.
These hold in ``func`` mode, and minimum delays are zero.
When the record stream is held off for long, the capture credits stop on
both ports.

Trace memory controller
-----------------------

The controller takes ``rec_tvalid``, ``rec_tdata[255:0]`` and
``rec_tkeep[31:0]`` and drives ``rec_tready``, with the AXI4-Stream rules.
A beat carries one record (``rec_tkeep`` ``0000FFFF``, upper half not
defined) or two (``FFFFFFFF``).
There is no ``TLAST``, and records are not aligned to any packet.
Records of one slice arrive in order, and their bus tag is in the record.
To avoid slowing the capture ports, the controller should accept a beat in
every cycle, since the module can produce up to two records a cycle.
Outputs leave 475 ps before the next edge, and ``rec_tready`` has 475 ps
after the edge.

Ring controller
---------------

The ring controller drives ``ring_in_valid`` and ``ring_in_data[15:0]`` and
receives ``ring_out_valid`` and ``ring_out_data[15:0]`` on ``ring_clk``.
It must follow these rules:

* Send a packet as four flits on consecutive cycles, and send a new packet
  only after the response to the previous one has left ``ring_out``.
* Give up on a packet after a timeout of at least the longest round trip,
  because a packet is lost without a response if ``ring_rst_n`` falls while
  it is on the ring, or if it reaches a node that still holds another.
* Use a new sequence number for each packet and discard a response whose
  sequence number is not that of the packet outstanding, so a late response
  after a timeout is not taken for the next one.
* Retry an access that ends with RESET after ``rst_n`` has ended.
* Wait at least 3 ``ring_clk`` cycles after ``ring_rst_n`` rises before the
  first flit, so that every node has left reset.
* After ``rst_n``, write every ``SLICE_MAP`` entry, load the microcode of
  each engine and then enable the engines, in that order, and enable a
  slice's engines only while its bus has no transaction outstanding.

The ring inputs have a budget of 1.8 ns after ``ring_clk``, and the outputs
leave 1.8 ns before the next edge.

Scan
----

``scan_en`` selects the ``shift`` mode, in which both clocks run at 10 ns.
The top has 38 chains on ``scan_in[37:0]`` and ``scan_out[37:0]``.
Chain ``4 s + k`` is chain ``k`` of slice ``s`` (chains 0 to 2 of each slice
on ``clk``, chain 3 on ``ring_clk``), chains 32 to 36 are the top's own
``clk`` chains and chain 37 its ``ring_clk`` chain.
The synchronizer flip-flops are not scanned.
Clock gates are transparent while ``scan_en`` is high.
Chain lengths are known after scan insertion.

Floorplan
---------

The outline is a rectangle 1.4 times taller than wide, with its long west
edge facing the array.
With the slice estimated at 161 x 93 um, the outline is about 352 x 493 um.
The figures are estimates until the slice is synthesized and placed.

The chip team's process and thermal monitor is placed inside the outline.
Its 30 x 30 um keep-out is centred 0.4 of the width from the west edge and
0.55 of the height from the south edge.
The block holds no cells and no M1 to M4 routing within the keep-out and its
5 um halo, a 40 x 40 um square.
With the estimated outline this square spans x 121 to 161 um and y 251 to
291 um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``cap0_*``, ``cap1_*`` spread over about 300 um around the hub band,
       ``clk``, ``rst_n``
   * - east
     - ``rec_*``, within the hub band
   * - south
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,
       ``scan_*``
   * - north
     - none

The pin order along each edge is fixed by the floorplan scripts.

Power
-----

The block has one supply pair, routes signals up to M7 and carries its power
mesh on M8 and M9.
It is fed at an array of bump points on M9.
The static IR drop limit of 3% per rail is split into 2.0% from the bumps to
the slice pins and 1.0% inside each slice.
For analysis, each 128x64 or 64x64 macro draws 4 mW and each 64x28 macro
2 mW, 512 mW for the 144 macros.
