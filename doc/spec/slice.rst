Slice
=====

The monitor slice (``tbm_slice``) follows the transactions of one AXI4 bus.
Its frame decoder splits each frame into beats, steering sends the AW, AR, R
and B beats by id to ``N_ENGINES`` match engines, the write tracker pairs W
bursts with their AWs and hands each engine the data signature of its
writes, and the record builder collects the engines' records into one record
stream.
A ring node on ``ring_clk`` gives the register ring access to the slice
registers, which sit in the ``clk`` domain.
The engine itself is described in its own section.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Domain
   * - frame decoder
     - ``tbm_frame_decoder``
     - ``u_decoder``
     - ``clk``
   * - write tracker
     - ``tbm_write_tracker``
     - ``u_tracker``
     - ``clk``
   * - steering
     - ``tbm_steer``
     - ``u_steer``
     - ``clk``
   * - match engines
     - ``tbm_engine``
     - ``g_engine[e].u_engine``
     - ``clk``
   * - record builder
     - ``tbm_record_builder``
     - ``u_records``
     - ``clk``
   * - ring node
     - ``tbm_ring_node``
     - ``u_ring_node``
     - ``ring_clk``, with its bridge's ``clk`` side
   * - register block
     - ``tbm_slice_regs``
     - ``u_regs``
     - ``clk``

Engine ``e`` takes the beats and W-dones of every id with
``id mod N_ENGINES = e``.
With 4 or more engines its ID table has 64 rows, with 2 or 3 engines 128.
The scan outputs are tied low in the RTL, and ``scan_en`` drives the test
enable of every clock gate.

Latency
-------

A beat that meets no other beat of its engine and no record pressure moves
one register a cycle.
Cycles are counted from the slice input register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Unit
   * - 0
     - slice input register
     - frame decoder
   * - 1
     - decoder register
     - frame decoder
   * - 2
     - steering register
     - steering
   * - 3 to 7
     - E0 to E4
     - engine
   * - 8
     - output register (``rec_valid``)
     - record builder

A last R beat or a B in the slice input register in cycle 0 is therefore a
record at the slice output in cycle 8, when the staging lanes, the record
buffer and the output stage are empty, or the output stage holds only a
record that leaves in cycle 7.

Frame decoder and credits
-------------------------

The slice input register captures every frame that arrives with
``frame_valid``.
Only the fields that the slice uses are stored from there on: tag, stamp,
AW and AR without cache, prot and qos, W, R and B, 443 bits.
Reserved frame bits are ignored.

The frame buffer holds 6 frames behind the input register.
It is bypassed when empty, so a frame goes from the input register straight
into the decoder register whenever the decoder register is empty or its
frame leaves in that cycle.
Otherwise the frame is written into the buffer, and the decoder register
later loads the oldest buffered frame.
The frame in the decoder register leaves when steering has sent or dropped
all of its beats and the write tracker has taken it.
The input register, each buffer place and the decoder register load through
their own clock gate.

The slice pulses ``frame_credit`` once for each frame that enters the
decoder register, in the cycle in which the frame is in the decoder register
(cycle 1).
After ``rst_n`` ends, the slice first returns 6 credits, one a cycle.
Pulses that fall due together are queued and leave one a cycle.
With a credit away for 5 cycles (as given in the top section), the 6 places
let the router send one frame a cycle to this slice.
The router never holds more than 6 credits, so the buffer never overflows.

Write tracker
-------------

W beats carry no id, so the tracker pairs the k-th W burst that the slice
sees with the k-th AW, in frame order, over all ids.
It takes each frame's AW id and W beat when the frame leaves the decoder
register, and registers them once before the pairing logic.

Each W beat folds its 16 data bytes into the burst's running CRC-32 in one
cycle, byte 0 first, with every byte whose strobe is low taken as 00.
WLAST ends the burst and gives its signature, the CRC after the final
exclusive OR.
A beat of a narrow transfer still contributes all 16 bytes.

An AW whose burst has not finished waits in the AW queue (16 places).
A signature whose AW has not arrived waits in the hold (4 places).
At most one of the two holds entries at a time.
Each pairing sends one W-done to the engine of the AW's id, with the AW's id
and the signature.

When an AW and a WLAST arrive in the same frame, the one that pairs with an
older entry is taken first, so that the place it frees can be used by the
other:

.. list-table::
   :header-rows: 1

   * - Tracker state
     - Frame holds an AW and a WLAST
   * - AWs waiting (or dropped AWs owed a burst)
     - the burst pairs with the oldest AW, then the AW is queued
   * - signatures held (or dropped signatures owed an AW)
     - the AW pairs with the oldest signature, then the signature is held
   * - empty
     - the AW and the burst pair with each other

Hold overflow
~~~~~~~~~~~~~

A burst that finishes while the hold is full loses its signature.
The tracker counts such signatures in ``SIG_DROPPED`` and keeps the order of
the rest:

* Each held signature stores the number of signatures dropped directly
  before it.
* A trailing count holds the signatures dropped after the last held one.
* A new held signature takes the trailing count as its own, and the trailing
  count returns to zero.
* An arriving AW first works off the oldest held signature's count.
  While that count is not zero, the AW gets a W-done with ``wdone_lost`` set
  and the count goes down by one.
  Only then does an AW take the held signature itself.
* With no signature held, an AW works off the trailing count in the same
  way.

For a hold of 4 and six bursts that end before any AW, bursts 5 and 6 are
dropped.
The first four AWs then get signatures 1 to 4, AWs 5 and 6 get lost
W-dones, and AW 7 pairs with burst 7.

AW queue overflow
~~~~~~~~~~~~~~~~~

An AW that arrives while the AW queue is full is dropped.
Its write gets a W-done with ``wdone_lost`` set, and its burst is still owed.

The engine pairs the W-dones of an id in the order of that id's AWs, so a
lost W-done must never overtake the W-done of an older queued AW of the same
id.
Each queued AW therefore holds an owed count, the number of dropped AWs of
its id that arrived while it was the youngest queued AW of that id.
When the AW's own W-done reaches the head of the W-done queue, it is
offered once as it is and then once for each owed write with ``wdone_lost``
set, one a cycle.
A dropped AW gets its lost W-done at once only when no AW of its id is
queued.

The burst of a dropped AW is found by counts of the same kind as the hold's.
Each queued AW stores the number of dropped AWs directly before it, and a
trailing count follows the last.
A finishing burst whose oldest queued AW has a count that is not zero
belongs to a dropped AW.
Its signature is discarded and counted in ``SIG_DROPPED``, and the count
goes down by one.

For an AW queue of 16 and seventeen AWs of one id ahead of their bursts,
AW 17 is dropped and owed by AW 16.
AWs 1 to 16 get signatures 1 to 16, the W-done of AW 16 is followed by the
lost W-done of AW 17, and burst 17 is discarded.

The owed counts are 4 bits wide.
A drop that finds the youngest queued AW of its id already owing 15 writes
gets its lost W-done at once, and every queued AW of that id is flagged
lost.
A flagged AW gets a lost W-done, and its burst is discarded and counted in
``SIG_DROPPED``.
From the oldest of those AWs to the drop, every write of that id then has
its signature flagged lost, and no write takes the signature of another.
Later AWs of the id are paired exactly again.

The drop counts are 10 bits wide and stop at 1023.
After more than 1023 drops in one run of drops, pairing is no longer exact
until the tracker is emptied.

W-done timing and enable
~~~~~~~~~~~~~~~~~~~~~~~~

A W-done enters a 3-place queue, and is offered at its engine's W-done port
two cycles after the frame that completed the pairing left the decoder
register, or later while the W-dones ahead of it are offered.
That is never earlier than the cycle in which the AW itself is in the
engine's E0, and always before a B from a later frame reaches E1.
The place limit below bounds the wait behind W-dones that are offered once.
A W-done with owed writes is offered once more for each of them, so while
any W-done in the queue still owes writes, the tracker raises
``wdone_owing`` and steering holds back every B.
Steering also holds back every B while the W-done port of a ready engine is
full and in the cycle after, because the W-done of the B could wait behind a
W-done that such an engine refuses.
When a B is granted, every W-done ahead of its own is then taken within one
cycle, so its own W-done is offered at most one cycle after the grant.
A B can overtake its W-done only while its own engine's W-done queue is
full.
The engine then marks the record's signature as lost.

The tracker accepts a frame only while its W-done queue has a place for the
W-done that the frame may produce, counting the one still in its frame
register.
A full queue stalls the frame path, which happens only while an engine does
not take W-dones or while owed lost W-dones leave the head.
The frame path never waits for W data, because the W data that empties the
AW queue comes in later frames.

While every ``ENGINE_ENABLE`` bit is zero, the tracker is held empty: the
AW queue, the hold, the counts, the running CRC and the W-done queue are
cleared, and frames pass without being tracked.
The software rule in the register map section keeps a bus idle while engines
are enabled, so that pairing starts from an empty tracker.

Steering
--------

Steering works on the frame in the decoder register.
Each cycle it sends at most one beat to each engine, through that engine's
steering register.
Beats of one frame that meet in one engine go in the order B, R, AW, AR,
one a cycle, so a frame with two beats for one engine takes two cycles.
A beat for an engine whose ``ENGINE_READY`` bit is low is dropped and
counted in ``DROPPED_BEATS``, and takes no cycle.
A beat that is in the steering register when the bit falls goes on into the
engine and completes.
A B for a ready engine waits while the tracker's ``wdone_owing`` is high
and while the W-done port of a ready engine is full or was full in the
previous cycle, and the later beats of its frame for that engine wait with
it.
The frame leaves the decoder register when all of its beats are sent or
dropped and the write tracker can take it.

The engine class of a beat is 0 for AW, 1 for AR, 2 for R, 3 for R with
RLAST and 4 for B.
The steering register holds each engine's class, id, address, len, size,
burst, lock and response.
The frame's tag and stamp and the R data are held once for all engines,
because all beats that leave in one cycle come from one frame.

W-dones leave the tracker's queue one a cycle.
The head W-done is offered at the W-done port of the engine of its id.
It leaves when that engine takes it, or at once when the engine is not
ready, in which case it is counted in ``DROPPED_BEATS``.

The frame path stalls for four reasons only: two beats of a frame for one
engine, record pressure, a full W-done queue in the tracker, and a B held
back for W-dones (``wdone_owing`` or a full W-done port).

Record pressure
~~~~~~~~~~~~~~~

Each engine has its own staging lane in the record builder, and every beat
can make at most one record.
A beat is sent to engine ``e`` only if lane ``e`` has a free place for every
record that could still arrive from that engine.
The check is made one cycle ahead, from registered figures, so that the
engines' ``inflight`` counts stay off the grant path.
In cycle ``t - 1``, steering registers

``room[e] = free[e] >= steer[e] + inflight[e] + 2``

where ``free`` is the lane's free places, ``steer`` is 1 if the engine's
steering register holds a beat and ``inflight`` is the engine's count of
beats in E0 to E4 that can still emit a record.
A beat may be sent to engine ``e`` in cycle ``t`` only if ``room[e]`` is
set.
With ``room[e]`` clear, nothing is sent to that engine, and other engines go
on.

The bound holds because nothing can join the pipeline between the two
cycles but the one beat sent in cycle ``t - 1``, and every record written to
the lane in between was counted in ``inflight`` at ``t - 1``:

* ``steer(t) + inflight(t) <= steer(t-1) + inflight(t-1) + 1 - written(t-1)``
* ``free(t) >= free(t-1) - written(t-1)``

So ``free(t) >= steer(t) + inflight(t) + 1``, and the beat sent in cycle
``t`` finds its place together with every beat ahead of it.
The worst case, a full steering register and 5 emitting beats in E0 to E4,
needs all 8 places of an empty lane, which sets the lane depth.

Record builder
--------------

The record builder holds one staging lane of 8 records for each engine, the
record buffer of 128 records and an output stage of three places.
Records keep bits 118:0 from there on, and bits 127:119 of ``rec_data``
are zero.

Every record that an engine emits is written into that engine's lane, unless
it goes straight to the output stage.
One record a cycle leaves the lanes, taken round robin from the lanes that
hold records.
It is written into the record buffer, or goes straight to the output stage
when the buffer is empty and has no read under way.
When every lane and the buffer are empty, one engine's record (the lowest
engine number first) goes straight to the output stage, and the others go to
their lanes.
The record buffer is two ``tbm_ram_128x64`` macros (record bits 63:0 and
118:64), written one record a cycle and read in order.

The output stage is the output register and two places behind it.
A read of the buffer, or a record that goes straight to the output stage,
is started only while fewer than three places are full or reserved for a
read under way.
This count never looks at ``rec_ready``, which arrives late from the port.
The output stage delivers one record a cycle while ``rec_ready`` is high.

Records of one engine leave in the order in which the engine emitted them,
and so do records of one id.
Records of different engines can pass each other.

Ring node
---------

The ring node forwards every flit with one ``ring_clk`` cycle of delay.
A packet is recognised by its four consecutive flits with ``valid`` high.
A gap in ``valid`` ends the packet.
The header decides what happens to the whole packet:

.. list-table::
   :header-rows: 1

   * - Header
     - Node
   * - request, node field 1, node idle
     - takes the packet, forwards nothing
   * - request, node field 1, node holds a request
     - discards the packet
   * - request, other node field
     - forwards it with the node field one lower (0 becomes 15)
   * - response
     - forwards it unchanged
   * - any packet, while the node sends its response
     - discards the packet

A taken request is passed to the ``clk`` side through the bridge when its
fourth flit arrives.
When the bridge answers, the node sends the response packet at the next
packet boundary of the forwarded traffic.
The response header has type 2 for a write and 3 for a read, node field 0,
the bridge's status and the request's sequence number.
The address flit is the request's.
A read response carries the read data.
A write response carries data flits of zero.
The node holds the request from its header until the last response flit has
left.
A request packet that ends before its fourth flit frees the node and is
dropped without a response.

Register bridge
---------------

``tbm_ring_bridge`` carries one register access from ``ring_clk`` to
``clk`` and its answer back.
The top's ring head uses the same module.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ring_clk``, ``ring_rst``
     - in
     - 1
     - ring clock and its synchronized reset
   * - ``clk``, ``rst``
     - in
     - 1
     - main clock and its synchronized reset
   * - ``rst_n``
     - in
     - 1
     - raw ``clk``-domain reset, synchronized into ``ring_clk`` inside
   * - ``req_valid``
     - in
     - 1
     - one-cycle request on ``ring_clk``
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - in
     - 1, 16, 32
     - request, valid with ``req_valid``
   * - ``resp_valid``
     - out
     - 1
     - one-cycle answer on ``ring_clk``
   * - ``resp_status``, ``resp_rdata``
     - out
     - 2, 32
     - status (as in the ring header) and read data, held until the next
       answer
   * - ``reg_valid``
     - out
     - 1
     - one-cycle register access on ``clk``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - out
     - 1, 16, 32
     - access, to be used in the ``reg_valid`` cycle
   * - ``reg_done``
     - in
     - 1
     - one-cycle end of the access on ``clk``, any number of cycles after
       ``reg_valid``
   * - ``reg_status``, ``reg_rdata``
     - in
     - 2, 32
     - status and read data, valid with ``reg_done``

A user issues one ``req_valid`` and then waits for ``resp_valid`` before the
next.
Each ``req_valid`` gets exactly one ``resp_valid``, unless ``ring_rst``
cuts the access off.

The access crosses by a four-phase handshake.
The ring side stores the request in data registers without reset and raises
its request flag.
The flag reaches ``clk`` through a two-stage synchronizer, and the ``clk``
side pulses ``reg_valid``.
At ``reg_done`` it stores status and data in its own data registers without
reset and raises its acknowledge flag.
The acknowledge reaches ``ring_clk`` through a two-stage synchronizer, and
the ring side takes the answer, pulses ``resp_valid`` and lowers its
request.
The ``clk`` side lowers its acknowledge once it sees the request low.
A new request is raised only after the ring side has seen the acknowledge
low.
Each side's data registers change only while its own flag is low, so the
other side never reads them while they move.

The ring side also synchronizes ``rst_n``.
While it sees ``rst_n`` low, a new request, one that waits for the previous
acknowledge to fall, and one that waits for its acknowledge all end at once
with status RESET.

Register block
--------------

The register block implements the slice registers of the register map.
These rules complete the map:

* A read of an unlisted address ends with DECERR and data zero.
  So does a read or write of an ``ENGINE_COUNT`` or ``MICROCODE`` address of
  an engine at or above ``N_ENGINES``.
* A write to ``ENGINE_ENABLE`` sets bits ``N_ENGINES - 1:0`` and ignores the
  rest.
* A read or a write of ``MICROCODE`` ends with SLVERR while the engine's
  ``ENGINE_ENABLE`` bit is set, and does not reach the engine.
  Otherwise the access goes to the engine's microcode port and ends when the
  engine answers.
  A write uses bits 27:0 of the data, and a read returns the word in bits
  27:0.
* Every other access ends one ``clk`` cycle after ``reg_valid``.
* ``FRAMES`` counts frames in the slice input register, ``RECORDS`` records
  taken at the slice output, ``DROPPED_BEATS`` beats and W-dones dropped by
  steering, and ``SIG_DROPPED`` signatures dropped by the write tracker.
  Each counter sees its event two cycles after it happens.

Resets
------

``rst_n`` and ``ring_rst_n`` each go through their own ``tbm_reset_sync`` in
the slice.

A reset of the ``clk`` domain alone clears the frame buffer, the decoder and
steering state, the write tracker, the engines, the record builder and the
slice registers.
Frames and records in flight are lost.
``ENGINE_ENABLE`` returns to zero, so every engine is disabled and the
tracker is held empty.
The slice sends no credit during the reset and returns its 6 credits after
it.
The ring node keeps running.
Every access to the slice registers whose fourth flit the slice's ring node
takes 3 ``ring_clk`` cycles or more after ``rst_n`` falls ends with status
RESET.
An access that was already under way either completes (the register takes
the new value) or ends with RESET (the register holds either value, and the
reset then clears it).
Accesses whose fourth flit the node takes 2 ``ring_clk`` cycles or more
after ``rst_n`` rises are served again, because the ``clk`` side has then
left its reset.

A reset of the ring domain alone clears the ring node and the ring side of
the bridge.
Flits in the node are lost, and no flit leaves the node during the reset.
An access whose request was already raised still completes on the ``clk``
side, so the target holds the old or the new value.
No response is sent for it.
The first access after the reset waits until the ``clk`` side has lowered
its acknowledge, and is then served normally.
The frame and record paths are not affected.

With both resets together, each domain behaves as above.
The minimum reset lengths in the clocks section cover the synchronizers and
the ring side's view of a ``clk``-domain reset.
