Interface
=========

Porthmadog-TBM is seen from outside at the ports of ``tbm_top`` and, inside
the module, at the ports of each of the eight ``tbm_slice`` instances.
Frames enter on two capture ports on ``clk``, records leave on one
AXI4-Stream on ``clk``, and registers are reached over a ring on
``ring_clk``.
The frame and record formats, the microcode word, the default microcode and
the beat order are those of the specification and are not repeated here.
Register addresses and values are hexadecimal.
The slice is built with ``N_ENGINES`` at 2, and figures that depend on it are
given for 2.

Top ports
---------

Timing is given as external delays against the port's clock at its mean
arrival over the block's registers (given per corner in the integration
notes, Clocks), with a ``BUFx2_ASAP7_75t_R`` driver on every input and 5 fF
on every output.
Minimum external delays are zero.
The same delays apply in ``func`` and ``shift``.
An input is ignored while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 20 35

   * - Port
     - Dir
     - Width
     - Clock
     - Value in reset
     - Timing and protocol
   * - ``clk``
     - in
     - 1
     -
     -
     - 952.4 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - active low, minimum 16 ``clk`` cycles
   * - ``cap0_valid``, ``cap1_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - input delay 380 ps, capture credit protocol
   * - ``cap0_frame``, ``cap1_frame``
     - in
     - 512
     - ``clk``
     - ignored
     - input delay 380 ps, read only with ``capN_valid``, bits 104:94,
       169:159 and 511:465 not captured
   * - ``cap0_credit``, ``cap1_credit``
     - out
     - 1
     - ``clk``
     - 0
     - output delay 380 ps, one credit per cycle high
   * - ``rec_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - output delay 475 ps, AXI4-Stream
   * - ``rec_tready``
     - in
     - 1
     - ``clk``
     - ignored
     - input delay 475 ps, AXI4-Stream
   * - ``rec_tdata``
     - out
     - 256
     - ``clk``
     - not reset
     - output delay 475 ps, one or two records
   * - ``rec_tkeep``
     - out
     - 32
     - ``clk``
     - ``0000FFFF``
     - output delay 475 ps, ``0000FFFF`` or ``FFFFFFFF``
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - 4.0 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - active low, minimum 4 ``ring_clk`` cycles
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ignored
     - input delay 1.8 ns, ring flits
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - 0, not reset
     - output delay 1.8 ns, ring flits
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - low in ``func``, high in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38
     - chain's own clock
     -
     - as the clock's data ports (380 ps on ``clk``, 1.8 ns on
       ``ring_clk``), used in ``shift`` only

Data outputs that are not reset (``rec_tdata``, ``ring_out_data``) carry no
meaning while their valid is low.
In a beat with ``rec_tkeep`` at ``0000FFFF``, ``rec_tdata[255:128]`` is not
defined.

Slice ports
-----------

The slice's ports are driven only by the top.
The budgets below are external delays against the mean clock arrival at the
slice's registers.
They were measured in the eight placed contexts of the top at SS and FF,
with 50 ps added for the top's clock skew, and one set serves every
instance.
A negative minimum output delay asks the slice for that much hold time at
its output, and a negative minimum input delay lets data arrive that much
before the slice's clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 15 40

   * - Port
     - Dir
     - Width
     - Clock
     - Value in reset
     - Budget (max, min) and protocol
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     -
     - the top's pins
   * - ``frame_valid``, ``frame_data``
     - in
     - 1, 512
     - ``clk``
     - ignored
     - input 610 ps, -20 ps, slice frame protocol, bits 104:94, 169:159 and
       511:465 driven low
   * - ``frame_credit``
     - out
     - 1
     - ``clk``
     - 0
     - output 540 ps, -20 ps, one credit per cycle high
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 128
     - ``clk``
     - 0, not reset
     - output 500 ps, -60 ps, record handshake, bits 127:119 zero
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - held low by the top
     - input 480 ps, 10 ps, record handshake
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     -
     - the top's pins
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ignored
     - input 2,330 ps, -10 ps, flits from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - 0, not reset
     - output 2,330 ps, 0 ps, flits to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chain's own clock
     -
     - chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``. In ``shift``
       input 2,600 ps, 10 ps and output 2,680 ps, -10 ps. In ``func`` the
       frame input and record output budgets.

Capture ports
-------------

Each capture port works on its own.
The array sends a frame by holding ``capN_valid`` high for one cycle with the
frame on ``capN_frame``, and it spends one credit for each frame.
It may send in every cycle in which it holds a credit.
The top pulses ``capN_credit`` for one cycle for each frame that leaves its
capture FIFO, whether the frame is routed or dropped.
A credit seen in cycle ``t`` may be spent in cycle ``t + 1``.

The capture FIFO holds 3 frames, and the array is given 3 credits after each
``rst_n``.
A frame sent in cycle ``t`` is in the capture register in cycle ``t + 1``,
where it is offered to the router at once if the FIFO is empty.
If it is routed in that cycle, its credit pulses in cycle ``t + 2`` and can
be spent in cycle ``t + 3``, so the 3 credits keep one frame a cycle
flowing while no slice stalls.
A frame that is routed reaches its slice's input register in cycle ``t + 4``.
A frame sent without a credit while the FIFO is full is counted in
``FRAMES_IN`` and then discarded.

The router looks at the head frame of each port in every cycle and compares
its tag with every slice's ``SLICE_MAP`` entry.

.. list-table::
   :header-rows: 1

   * - Head frame's tag
     - Outcome
   * - matches an enabled slice that listens on this port, and that slice
       has a credit
     - sent to the slice
   * - matches an enabled slice that listens on this port, which has no
       credit
     - waits at the head of the FIFO, and every later frame of the port
       waits behind it
   * - matches an enabled slice that listens on the other port
     - dropped, counted in ``WRONG_PORT``
   * - matches no enabled slice
     - dropped, counted in ``UNMAPPED``

Every frame loaded into a capture register is counted in ``FRAMES_IN``.
Because a slice listens on exactly one port, the two ports never send to one
slice in the same cycle, and no arbitration between them is needed.
Frames of one port reach their slices in the order in which they arrived.
The order between the two ports is free.
A slice that stops returning credits (for example because the record stream
is held off) stops its port at the head frame, so the other slices on that
port wait too.

Record stream
-------------

``rec_tvalid``, ``rec_tready``, ``rec_tdata`` and ``rec_tkeep`` follow the
AXI4-Stream rules.
A beat carries one record in ``rec_tdata[127:0]`` (``rec_tkeep`` at
``0000FFFF``) or two, with the second in ``rec_tdata[255:128]``
(``FFFFFFFF``).
The stream has no ``TLAST``, ``TID``, ``TDEST`` or ``TUSER``.
``rec_tvalid`` never falls before its beat is transferred, and the beat does
not change while it waits.
Records of one slice leave in the order in which the slice produced them, and
the order between slices is free.
A record that a slice hands over in cycle ``t`` is on the stream from cycle
``t + 4`` when nothing waits ahead of it.
The module sends two records a cycle while at least two slices offer one a
cycle each and ``rec_tready`` stays high.

``rec_tready`` may stay low for any time.
The records then wait in the slices, which stop taking frames once their
buffers are full, and the capture ports stop returning credits.

Slice frame protocol
--------------------

The router sends a frame to a slice with ``frame_valid`` high for one cycle
and ``frame_data`` holding the frame, and it spends one of the slice's
credits.
The slice pulses ``frame_credit`` once for each frame that enters its
decoder register, in the cycle in which the frame is in the decoder register
(cycle 1).
The frame buffer holds 6 frames behind the slice input register, and the
router never holds more than 6 credits, so the buffer never overflows.
After the slice's ``rst_n`` ends, it returns 6 credits, one per cycle, and
credits that fall due together leave one a cycle.
The router's credit count for a slice is zero during ``rst_n``, except that a
credit pulse in the router's last reset cycle is kept, because the slice's
own reset synchronizer may release one cycle earlier.

A slice takes one frame a cycle while the id-bearing beats of each frame fall
at most one in each engine and its records leave at one a cycle on average.
With 2 engines, a frame with beats on all four id channels takes two cycles.
The frame path of a slice stalls for four reasons only: two beats of a
frame for one engine, record pressure, a full W-done queue in the write
tracker, and a B while a W-done could wait in the write tracker, which is
while its queue holds a W-done that owes lost W-dones or while an engine's
W-done queue is full or was full one cycle before.

Record handshake
----------------

``rec_valid`` and ``rec_ready`` follow the AXI4-Stream rules.
A record is transferred in a cycle in which both are high.
``rec_valid`` never falls before its record is transferred, and
``rec_data`` does not change while it waits.
The top's ``rec_ready`` toward a slice depends only on the top's own state,
never on ``rec_valid`` in the same cycle, and it is low during ``rst_n``.

A last R beat or a B in the slice input register in cycle 0 is a record on
``rec_valid`` in cycle 8, when no other record waits ahead of it.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``.
A flit enters at ``ring_in``, passes the top's ring head (node 0) and slices 0
to 7 (nodes 1 to 8), returns through the ring head and leaves at
``ring_out``.
Every slice forwards a flit one ``ring_clk`` cycle after it receives it.
The ring head adds one cycle on the way in (its pin register) and one on the
way out.

Packets
~~~~~~~

A packet is four flits on consecutive ``ring_clk`` cycles with ``valid``
high.
A gap in ``valid`` ends a packet.

.. list-table::
   :header-rows: 1

   * - Flit
     - Request
     - Response
   * - 0
     - header
     - header
   * - 1
     - register address
     - register address, unchanged
   * - 2
     - write data bits 15:0, zero for a read
     - read data bits 15:0 for a read with status OKAY, otherwise zero
   * - 3
     - write data bits 31:16, zero for a read
     - read data bits 31:16 for a read with status OKAY, otherwise zero

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Values
   * - 15:14
     - type
     - 0 write request, 1 read request, 2 write response, 3 read response
   * - 13:10
     - node
     - hops to the target in a request (0 the top, 1 to 8 slices 0 to 7),
       0 in a response
   * - 9:8
     - status
     - responses only (below)
   * - 7:0
     - sequence
     - returned unchanged in the response

Node addressing
~~~~~~~~~~~~~~~

The ring head takes a request whose node field is 0 and passes any other
request to slice 0 unchanged.
A slice takes a request whose node field is 1, and it forwards any other
request with the node field decreased by one.
Responses are forwarded unchanged.
The node that takes a request performs the access and sends the response in
place of the request, at the next packet boundary, with the response type,
node field 0 and the request's address flit and sequence.
A request with a node field of 9 to 15 passes every slice and returns to the
ring head, which turns it into a response of the matching type with status
DECERR and zero data.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Cause
   * - 0
     - OKAY
     - the access was done
   * - 1
     - SLVERR
     - refused: a ``SLICE_MAP`` write that duplicates a tag, a
       ``MICROCODE`` read or write to an enabled engine
   * - 2
     - RESET
     - the target register's ``clk`` side is in reset, or entered reset
       during the access
   * - 3
     - DECERR
     - no such node, an unlisted address, or a write to a read-only
       register

Access rules
~~~~~~~~~~~~

The ring controller sends a new packet only after the response to the
previous one has left ``ring_out``.
A node holds a request from its header until the last flit of its response
has left.
A request that reaches a node while that node holds another is discarded
with all four flits, and no response is sent for it.
A slice node that is sending a response discards any packet that reaches it
in the meantime, which can only happen when the controller breaks the rule
above.
A request whose flits are not on consecutive cycles frees the node and is
discarded without a response.
Such a request with a node field of 9 to 15 is taken by no node, and it
leaves ``ring_out`` with only the flits that it had and a DECERR response
header.

An access to a ``clk``-domain register crosses between the clocks by a
four-phase request and acknowledge handshake through two-stage
synchronizers.
If the ``clk`` side is in reset, or enters reset during the access, the
access ends with status RESET and does not wait for the ``clk`` side.
The top's ``ID`` register sits on the ring side and is read with OKAY even
during ``rst_n``.
Every other register of both levels, the slice's ``ID`` included, is on the
``clk`` side.

Registers
---------

Registers are 32 bits wide.
Unlisted bits read as zero and ignore writes.
A read of an unlisted address ends with DECERR and zero data.
Counters count up from zero after ``rst_n`` and wrap at 2^32.
An event reaches its counter one or two cycles after it happens, so a read
in the same cycle may not include it.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0000
     - ID
     - RO
     - 00000108
     - [7:0] 08 (slices), [15:8] 01 (layout version)
   * - 0010 + s
     - SLICE_MAP
     - RW
     - 00000000
     - slice s (0 to 7): [7:0] tag, [8] port, [9] enable
   * - 0020, 0021
     - FRAMES_IN
     - RO
     - 0
     - frames loaded into the capture register of port 0 and port 1
   * - 0022, 0023
     - UNMAPPED
     - RO
     - 0
     - head frames of port 0 and port 1 dropped because no enabled slice
       has their tag
   * - 0024, 0025
     - WRONG_PORT
     - RO
     - 0
     - head frames of port 0 and port 1 dropped because their slice
       listens on the other port
   * - 0026
     - RECORDS_OUT
     - RO
     - 0
     - records transferred on the record stream, two for a beat with
       ``rec_tkeep`` at ``FFFFFFFF``

Slice registers
~~~~~~~~~~~~~~~

``N`` is ``N_ENGINES`` (2), and ``e`` numbers the engines from 0 to
``N - 1``.
An ``ENGINE_COUNT`` or ``MICROCODE`` address of an engine at or above ``N``
is unlisted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0000
     - ID
     - RO
     - 00000102
     - [7:0] ``N_ENGINES``, [15:8] 01 (layout version)
   * - 0001
     - ENGINE_ENABLE
     - RW
     - 0
     - [N-1:0] one enable per engine
   * - 0002
     - ENGINE_READY
     - RO
     - 0
     - [N-1:0] the engine is enabled and its clear has finished
   * - 0003
     - FRAMES
     - RO
     - 0
     - frames in the slice input register
   * - 0004
     - RECORDS
     - RO
     - 0
     - records taken at the slice output
   * - 0005
     - DROPPED_BEATS
     - RO
     - 0
     - beats and W-dones dropped for engines that are not ready
   * - 0006
     - SIG_DROPPED
     - RO
     - 0
     - write signatures dropped by the write tracker, from its hold and its
       AW queue
   * - 0010 + 4e + k
     - ENGINE_COUNT
     - RO
     - 0
     - counter k (0 to 3) of engine e, counted as the microcode selects,
       cleared by reset only
   * - 1000 + 40 e + a
     - MICROCODE
     - RW
     - not reset
     - word a (0 to 3F) of engine e, bits 27:0

With the default microcode, counter 0 counts AW beats, counter 1 AR beats,
counter 2 R beats with RLAST and counter 3 B beats.

Engine enable
~~~~~~~~~~~~~

Setting an ``ENGINE_ENABLE`` bit starts that engine's clear once its
pipeline holds no beat.
The clear writes every ID-table row empty and refills the free list, and
``ENGINE_READY`` rises 129 cycles after the enable (128 rows at 2 engines).
Beats and W-dones for an engine that is not ready are counted in
``DROPPED_BEATS`` and dropped.
Clearing the bit lowers ``ENGINE_READY`` in the same cycle and empties the
engine's W-done queue.
The W-dones emptied from the queue are not counted in ``DROPPED_BEATS``.
A beat that was sent to the engine before ``ENGINE_READY`` fell completes and
may emit its record, whether it is in the steering register or in E0 to E4.
Every beat for the engine that is not yet sent when ``ENGINE_READY`` falls,
later beats of the frame in the decoder register included, is counted in
``DROPPED_BEATS``.
Each beat for the engine therefore either completes or is counted, never
both.
Nothing else is cleared until the next enable.
While every ``ENGINE_ENABLE`` bit is zero, the write tracker is held empty
and frames pass without being tracked.

Software must enable a slice's engines only while its bus has no transaction
outstanding, including after ``rst_n``, because the write tracker pairs W
bursts with AWs by arrival order.
The microcode store holds random words after power-up, so software loads
every word before the first enable.
A ``MICROCODE`` access takes a few ``clk`` cycles longer than other slice
registers, and a read returns the word in bits 27:0.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain of
both levels.
Each level has its own two-stage reset synchronizer per domain, which
asserts at once and releases two clock edges after the reset input rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What keeps running
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - capture FIFOs, router and its slice credits, ``SLICE_MAP``, feed
       registers, record merge, every counter, and in each slice the frame
       buffer, write tracker, engines, record builder and
       ``ENGINE_ENABLE``
     - the ring, and the microcode words are kept
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - every ring node, the ring side of every bridge, any packet on the ring
     - frames, records and every ``clk``-domain register
   * - both
     - the longer of the two
     - both of the above
     -

During ``rst_n`` the capture credits, ``rec_tvalid``, every ``frame_credit``,
``rec_valid`` and ``rec_ready`` are low, and every capture and record input is
ignored.
Frames and records inside the module when ``rst_n`` falls are lost.
The array clears its own credit count while ``rst_n`` is low.
After ``rst_n`` ends, each capture port returns 3 credits, one per cycle, the
first at the third ``clk`` edge after ``rst_n`` rises, so a frame can be sent
at the earliest in the cycle after that.
If a frame leaves the FIFO in a cycle in which an initial credit is also due,
the frame's credit goes first and the initial credit follows a cycle later.
Each slice returns its 6 credits to the router in the same way, and the
router sends nothing to a slice until it has counted one.
Engines are disabled after ``rst_n``, and every ``SLICE_MAP`` entry is
disabled.

Ring accesses during ``rst_n`` end as follows.
Ring access times here are counted to the ``ring_clk`` edge at which the
target node takes the request's fourth flit.
Every access to a ``clk``-side register taken 3 ``ring_clk`` cycles or more
after ``rst_n`` falls ends with RESET.
An access already under way either completes, and the register takes the new
value, or ends with RESET, and the register holds either value until the
reset clears it.
Accesses taken 2 ``ring_clk`` cycles or more after ``rst_n`` rises are
served again.

``ring_rst_n`` alone loses any flit inside a node, and no flit leaves a node
during the reset.
An access whose request had already crossed to the ``clk`` side still
completes there, so the target holds the old or the new value, but no
response is sent.
The first access after the reset waits until the ``clk`` side has lowered
its acknowledge and is then served normally.
After ``ring_rst_n`` the ring controller starts again on a packet boundary.

A write in progress when either reset falls never leaves the target with a
value other than the old or the new one, because the address and data
registers of each handshake have no reset and change only while their flag
is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both ports carry frames of one slice's tag
     - The frame on the slice's own port is routed. The other is counted in
       ``WRONG_PORT`` and dropped.
   * - Both ports carry frames for different slices
     - Both are routed in the same cycle.
   * - Two beats of one frame for one engine
     - They go in the order B, R, AW, AR, one a cycle.
   * - RLAST and B in one frame
     - Both complete, and each emits its record. In one engine the B goes
       first. The order of the two records is free, because they belong to
       different ids or directions.
   * - A response and a request of one id in one frame
     - The response goes first and never completes the request of the same
       frame. On a row with no outstanding request it is an orphan (kind 1).
   * - AW and AR of one id in one frame
     - They use different rows and do not interact.
   * - An AW and a WLAST in one frame
     - With AWs waiting, the burst pairs with the oldest AW and the new AW
       is queued. With signatures held, the AW pairs with the oldest held
       signature and the new signature is held. With the tracker empty,
       they pair with each other.
   * - W bursts that end before their AWs
     - Up to 4 signatures are held until their AWs arrive.
   * - An early W burst while the hold is full
     - The signature is dropped and counted in ``SIG_DROPPED``. Each held
       signature keeps the number dropped directly before it, and that many
       AWs get a W-done with the signature lost before the held signature
       is used. A trailing count covers drops after the last held
       signature. Every other write keeps its own signature.
   * - An AW while 16 AWs wait for their bursts
     - The AW is dropped, and its burst, when it ends, is discarded and
       counted in ``SIG_DROPPED``. Its lost W-done follows the W-done of
       the youngest queued AW of its id, or goes at once when no AW of its
       id is queued, so every other write keeps its own signature.
   * - A B while a W-done in the write tracker's queue owes lost W-dones
     - The B waits in its frame until the owed lost W-dones have been
       offered, and the frame path stalls meanwhile. The W-dones queued
       behind them reach their engines first, so their writes keep their
       signatures.
   * - A B while an engine's W-done queue is full
     - The B waits in its frame while any engine's W-done queue is full and
       for one cycle after, and the frame path stalls meanwhile. The
       W-dones queued in the write tracker ahead of its own W-done reach
       their engines first, so the B loses its signature only while its own
       engine's W-done queue is full.
   * - A request that finds the engine's 128 context entries in use
     - The request is not tracked. With ``emit_overflow`` it emits a kind 2
       record. It is counted as lost ahead of the next request that its row
       allocates, and a later request allocates as soon as an entry is free.
       An entry popped by a response can be taken by a request three engine
       cycles or more behind it.
   * - An AW whose microcode word does not set ``alloc``, or sets ``pop``
     - The write is not tracked and counts as a lost request of its row.
       A word that sets ``pop`` first pops the row as a response does, with
       that word's records, and a write that it pops before that write's
       W-done has reached the engine gets a crc of zero and ``sig_lost``
       set. The write's B, where the B's word pops, uses
       the lost request up with a kind 3 record, and its W-done is
       discarded in the row's W-pointer order. The frame path does not
       wait for it.
   * - A response on a row with lost requests ahead of its head entry
     - The response uses up one lost request and emits a kind 3 record.
       Each response is matched to its own request.
   * - A W-done of a lost write
     - W-dones step through the row's allocated and lost writes in request
       order. The W-done of a lost write is discarded, and a B of a lost
       write whose W-done is still queued removes it.
   * - A B whose W-done is still in the engine's queue
     - The record takes the signature from the queue.
   * - A B whose W-done has not reached the engine by the B's E0
     - The record has a crc of zero and ``sig_lost`` set, and the late
       W-done is discarded when it arrives. This happens only while the
       engine's W-done queue is full.
   * - Records beyond a staging lane's free places
     - A beat is sent to an engine only when the engine's lane can hold
       every record that beats in flight and the beat itself can emit. No
       record is lost.
   * - A beat or W-done for an engine that is disabled or still clearing
     - Counted in ``DROPPED_BEATS`` and dropped, with no record. Beats of
       the same frame for ready engines go on.
   * - A ``SLICE_MAP`` write during traffic
     - The new entry applies from one ``clk`` edge on. Each frame is routed
       by the entries of the cycle in which it is the head of its port, so
       it never sees a mix of old and new fields. Which frames near the
       write take the new entry is free.
   * - An ``ENGINE_ENABLE`` write during traffic
     - A cleared bit disables the engine from one ``clk`` edge on, and its
       outstanding transactions are forgotten at the next enable. A set bit
       is allowed only while the bus has no transaction outstanding.
   * - An ``ENGINE_ENABLE`` bit cleared during the clear
     - The clear stops, and the next enable starts it again from the first
       row.
   * - A counter read during traffic
     - The value is taken in one ``clk`` cycle during the access. Whether
       an event of the last two cycles is included is free.
   * - A ``SLICE_MAP`` write that gives two enabled slices one tag
     - Refused with SLVERR, and nothing changes. A write that leaves the
       slice disabled is accepted whatever its tag, and a slice may be
       rewritten with its own tag.
   * - A ``MICROCODE`` read or write to an enabled engine
     - Refused with SLVERR, and the word does not change.
   * - A ring request to a node that still holds another
     - Discarded, with no response.
   * - A write to a read-only register, or any access to an unlisted
       address
     - DECERR, and nothing changes.

Limits
------

.. list-table::
   :header-rows: 1

   * - Count
     - Largest value
     - Beyond it
   * - signatures or AWs dropped in one run of drops in the write tracker
       (hold or AW queue)
     - 1023
     - pairing is no longer exact until the tracker is emptied
   * - lost requests after a row's tail, between two entries, or ahead of
       the head
     - 15
     - further lost requests are not counted, and the row's records are
       shifted against their requests until the row is empty
   * - W-dones that a row's W pointer still has to discard
     - 31
     - further W-dones are dropped while the row has no allocated write
       waiting for one, and otherwise land on the row's next allocated
       writes, each one write early, until one finds none. The frame path
       never waits for them.
   * - dropped AWs owed by the youngest queued AW of their id
     - 15
     - the next drop gets its lost W-done at once and every queued AW of
       that id is flagged lost, so those writes lose their signatures but
       none takes another's
   * - latency in a record
     - 65535
     - the record's latency is 65535
   * - counters
     - 2^32 - 1
     - the counter wraps to zero
