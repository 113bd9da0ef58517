Top level
=========

The top level (``tbm_top``) holds the eight slices and the logic that they
share.
Two capture ports take frames from the array, a router sends each frame by
its tag to one slice over a broadcast trunk, a merge tree collects the
slices' records into the record stream, and the ring head terminates the
register ring and holds the top registers.
Inside the top only the 443 bits of a frame that a slice reads are stored
and moved: tag, stamp, AW and AR without cache, prot and qos, W, R and B.
The AW cache, prot and qos (bits 104:94), the AR's (bits 169:159) and the
reserved bits 511:465 of each capture port are not captured, and the same
bits of ``frame_data`` are driven low at every slice.
The stored frame keeps the remaining fields in their order:

.. list-table::
   :header-rows: 1

   * - Stored bits
     - Frame bits
   * - 93:0
     - 93:0 (tag, stamp, AW from valid to lock)
   * - 147:94
     - 158:105 (AR from valid to lock)
   * - 442:148
     - 464:170 (W, R and B)

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Domain
   * - capture port 0 and 1
     - ``tbm_capture``
     - ``u_capture_0``, ``u_capture_1``
     - ``clk``
   * - router
     - ``tbm_router``
     - ``u_router``
     - ``clk``
   * - feed registers
     - ``tbm_frame_trunk``
     - ``u_frame_trunk``
     - ``clk``
   * - record merge
     - ``tbm_record_merge`` with ``tbm_merge_node`` and ``tbm_merge_pick``
     - ``u_record_merge``
     - ``clk``
   * - ring head and top registers
     - ``tbm_ring_head`` with ``tbm_ring_bridge``
     - ``u_ring_head``
     - ``ring_clk`` and ``clk``
   * - reset synchronizers
     - ``tbm_reset_sync``
     - ``u_reset_sync``, ``u_ring_reset_sync``
     - ``clk``, ``ring_clk``
   * - slices
     - ``tbm_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - both

The slices are eight explicit instances, not a generate loop, so that their
names are fixed for the floorplan.
Slice ``s`` takes scan chains ``4s`` to ``4s + 3`` of the top straight
through.
Its ``rst_n`` and ``ring_rst_n`` are the top's pins, synchronized inside the
slice.

Frame path
----------

A frame reaches the input register of its slice four cycles after it is at
the capture port, when its slice has a credit and no earlier frame of its
port waits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Module
     - Work before the register
   * - 0
     - (frame at the capture port)
     -
     -
   * - 1
     - capture register
     - ``tbm_capture``
     - none, the register is at the pins
   * - 2
     - router output register
     - ``tbm_router``
     - FIFO head select, tag match, credit check, grant
   * - 3
     - feed register
     - ``tbm_frame_trunk``
     - trunk wire and a 2:1 port select
   * - 4
     - slice input register
     - ``tbm_slice``
     - ``frame_data`` wire

The router output registers of both ports drive the trunk with no logic
after them, so that the whole cycle is left for the wire of about 300 um to
the farthest feed registers.
Only the two 443-bit router outputs cross the die.
Each feed register is placed beside its slice's frame pins and selects port
0 or port 1 by a registered select from the router.

Capture port
------------

Each port has a capture register at the pins and a FIFO of 3 entries behind
it.
A frame that finds the FIFO empty is offered to the router from the capture
register in the cycle after it arrives, and it is written into the FIFO only
if the router does not take it in that cycle.
Every frame that leaves the port, routed or dropped, returns one credit on
``capN_credit`` through a register.

FIFO depth
~~~~~~~~~~

One credit is away from the array for 3 cycles on the fastest path.
A frame sent in cycle 0 is in the capture register in cycle 1 and leaves
there for the router output register.
The credit register pulses in cycle 2, which is needed because the output
budget of the pin is 380 ps of the 952 ps cycle.
The array may spend the credit in cycle 3.
One frame a cycle therefore needs 3 credits.

The FIFO must hold every frame for which a credit is out.
When the head waits, the capture register must pass its frame into the FIFO
at the next edge, because another frame may arrive in the same cycle.
The capture register is therefore no storage, and the FIFO has 3 entries.
A deeper FIFO would not raise the rate of a port, and a shallower one
would lose a third of it.
A frame that arrives without a credit while the FIFO is full is discarded,
so that the FIFO pointers stay consistent.

Credits after reset
~~~~~~~~~~~~~~~~~~~

During ``rst_n`` the port ignores ``capN_valid`` and holds ``capN_credit``
low.
After the reset synchronizer releases, the port pulses ``capN_credit`` once
in each of the next 3 cycles, the first at the third ``clk`` edge after
``rst_n`` rises.
The array clears its own count while ``rst_n`` is low, so both sides agree
on 3 credits whatever the FIFO held when the reset came.
If a frame leaves in a cycle in which an initial credit is also due, the
frame's credit goes first and the initial credit follows one cycle later.

Router
------

The router holds one ``SLICE_MAP`` register per slice (tag, port, enable)
and one credit counter per slice.
In every cycle it compares the tag of each port's head frame with the eight
registers.

.. list-table::
   :header-rows: 1

   * - Head frame
     - Action in the cycle
   * - tag of an enabled slice on this port, slice has a credit
     - frame into the port's router output register, slice's feed valid and
       select set, one slice credit spent, head popped
   * - tag of an enabled slice on this port, slice has no credit
     - head stays, and the port's later frames wait behind it
   * - tag of an enabled slice on the other port
     - head popped, one ``WRONG_PORT`` count for this port
   * - tag of no enabled slice
     - head popped, one ``UNMAPPED`` count for this port

A refused write can never leave two enabled slices with one tag, so at most
one slice matches a tag.
A slice listens on one port, so the two ports never want the same slice in
one cycle, and no arbitration between them is built.
A ``SLICE_MAP`` write takes effect at one ``clk`` edge, and the match of
each frame uses the registers of the cycle in which it is at the head, so
no frame can be routed by a stale entry.
Each port sends one frame a cycle while its head's slice has credits, and
the two ports together send two.

Slice credits
~~~~~~~~~~~~~

A slice credit is spent at the edge that loads the router output register
(cycle 2).
The frame is in the slice input register in cycle 4 and passes the empty
frame buffer in the same cycle, and the slice pulses ``frame_credit`` in
cycle 5.
The router counts the pulse at the next edge and can grant on it in cycle 6,
which spends the credit again at the edge that starts cycle 7.
A credit is therefore away for 5 cycles, and the 6 places of the slice's
frame buffer let one port send to a single slice every cycle.

A counter is zero during ``rst_n`` and counts the slice's pulses after it.
A pulse that arrives in the router's last reset cycle is kept, because the
slice's own synchronizer may release one cycle before the top's.
The counters are 3 bits wide, enough for the 6 credits of a slice.

SLICE_MAP writes
~~~~~~~~~~~~~~~~

A write that sets the enable bit is refused with SLVERR, and changes
nothing, when another enabled slice already has the written tag.
The slice being written does not clash with itself, so its port can be
changed in place.
A write that leaves the slice disabled is accepted whatever its tag.
``rst_n`` clears every ``SLICE_MAP`` register, which disables every slice.

Feed registers
--------------

``tbm_frame_trunk`` holds one 443-bit feed register and one valid flop per
slice.
The feed register is loaded only in a cycle in which the router sent the
slice a frame, through its own clock gate, and it drives ``frame_data``
with no logic after it.
``frame_valid`` is high for exactly one cycle for each frame.

Record merge
------------

The merge takes records from the eight slices and sends one or two a beat
on the record stream.

.. list-table::
   :header-rows: 1

   * - Stage
     - Places
     - Takes per cycle
   * - leaf, one per slice
     - 2 records
     - 1 record from its slice
   * - pair node, slices 2k and 2k + 1
     - 4 records
     - up to 2 records from its two leaves
   * - quad node, pairs 2j and 2j + 1
     - 4 records
     - up to 2 records from its two pair nodes
   * - output buffer at the east edge
     - 2 beats
     - 1 beat of 1 or 2 records from the two quad nodes

Every stage decides what to take from its own registered occupancy and the
registered counts of the stage below, never from the stage above in the same
cycle.
A leaf drives ``rec_ready`` low while both of its places are full and while
the top's ``clk`` domain is in reset.

A node takes records by these rules, in order:

#. When both inputs hold records and the node has two free places, it takes
   one record from each.
#. When both hold records and one place is free, it takes one record from
   the input that it did not favour last time (round robin).
#. When only one input holds records, it takes as many as it has, up to the
   free places and at most 2.

Each node keeps a queue, and a record taken twice from one input keeps its
order, so the records of one slice leave in the order in which the slice
produced them.
The output buffer takes a beat only while its second beat register is empty,
so ``rec_tready`` goes no further than the output buffer's own registers and
clock gates.

Throughput
~~~~~~~~~~

The merge sends two records a cycle whenever at least two slices offer
records at one a cycle each and ``rec_tready`` stays high.
A node with both inputs busy takes one record from each, and a node with one
input busy can take two from it.
For a node to take two records while its parent takes two, it must have two
free places with two records still queued, so a node has 4 places.
A single slice can send one record a cycle.

A record taken from a slice in cycle 0 is on the record stream from cycle 4
when nothing waits ahead of it.
``records_sent`` tells the ring head, one cycle after the transfer, how
many records to add to ``RECORDS_OUT``.

Ring head
---------

The ring head is node 0.
``ring_in`` is registered at the pins, and from that register a flit goes to
slice 0 in the next cycle unless the ring head takes it.
Slice 7's ``ring_out`` is registered before ``ring_out`` at the pins.
A flit therefore spends one ``ring_clk`` cycle in the ring head on its way
in and one on its way out.

The ring head counts the flits of each packet from its header, on the way
in and on the way back from slice 7, and a gap in ``valid`` ends the packet
as it does in a slice's ring node.
It takes a request with node field 0 when it holds no other request, and
discards one that arrives while it does, including all four flits.
A request that it takes and that is cut short by a gap frees the ring head
and is discarded without a response.
A request that it takes is answered in this way:

.. list-table::
   :header-rows: 1

   * - Address
     - Where
     - Status and read data
   * - 0000 (ID)
     - ring side
     - read: OKAY, 00000108; write: DECERR
   * - 0010 to 0017, 0020 to 0026
     - ``clk`` side through the bridge
     - the register's status and value; RESET while the ``clk`` side is in
       reset
   * - any other
     - ring side
     - DECERR

The response replaces the request and goes to slice 0, with node field 0
and the address flit unchanged, and then passes all eight slices to
``ring_out``.
Its data flits carry the read value for a read that ends with OKAY and zero
in every other case, including every write response.
A request that comes back from slice 7 is turned into a response of the
matching type with status DECERR, node field 0, the sequence field and the
address flit unchanged, and zero data flits.
Such a request that is cut short comes back cut short, and it leaves
``ring_out`` with only the flits that it has, its header changed in the same
way.

The ``clk`` side answers one cycle after the bridge presents a request.
A write to ``FRAMES_IN``, ``UNMAPPED``, ``WRONG_PORT`` or ``RECORDS_OUT`` ends
with DECERR.

Top registers
~~~~~~~~~~~~~

The register map is that of the specification.
The counters count these events:

.. list-table::
   :header-rows: 1

   * - Register
     - Event
   * - ``FRAMES_IN``
     - a frame is loaded into the port's capture register
   * - ``UNMAPPED``
     - a head frame is dropped because no enabled slice has its tag
   * - ``WRONG_PORT``
     - a head frame is dropped because its slice listens on the other port
   * - ``RECORDS_OUT``
     - a record is transferred on the record stream (two for a beat with
       ``rec_tkeep`` at ``FFFFFFFF``)

Each event reaches its counter one or two cycles after it happens, so a read
taken in the same cycle may not include it.

Resets
------

``rst_n`` alone clears the capture FIFOs, the router with its credit
counters and ``SLICE_MAP`` registers, the feed valid flops, the record merge
and the counters, and it resets the slices.
Frames and records inside the top when it falls are lost.
After it ends, each port returns its 3 credits as described above, each
slice returns its 6, and the router sends nothing until it has counted a
credit.
The ring keeps running, and ring accesses to ``clk``-side registers end with
status RESET while ``rst_n`` is in effect.
An ID read still succeeds because ID sits on the ring side.

``ring_rst_n`` alone clears the ring head's pin registers, flit counters and
request state, and those of the slice ring nodes.
A packet on the ring when it falls is lost without a response, and the ring
controller must start the next packet on a packet boundary.
The frame path, the record stream and every ``clk``-side register keep
running and keep their values.

The data registers that are always qualified by a valid flop have no reset,
because a reset value would add a gate to every bit without changing what
leaves the top.
These are the capture register and FIFO entries, the router output frames,
the feed registers, the merge places and beats, the ring head's flit data
and request fields, and the ``clk``-side response data.

Clock gating
------------

Wide registers are clocked through ``tbm_clock_gate``, with ``scan_en`` on
the test enable so that scan shift clocks every flop.

.. list-table::
   :header-rows: 1

   * - Register
     - Enable
   * - capture register (443 bits, per port)
     - ``capN_valid``
   * - FIFO entry (443 bits, 3 per port)
     - a write to that entry
   * - router output register (443 bits, per port)
     - a grant on that port
   * - feed register (443 bits, per slice)
     - the slice's registered feed valid
   * - merge place (128 bits, 2 per leaf and 4 per node)
     - a write to that place
   * - output beat and second beat (256 bits each)
     - a load of that beat register

The enables of the FIFO entries and router output registers depend on the
grant, which is the latest logic of cycle 1.
Their required time is earlier than that of a flop by the gate's setup, so
these are the paths to watch at the west end of the band.
