Porthmadog-TBM specification
============================

Porthmadog-TBM is the transaction-level bus monitor of the emulator module.
The processor array captures the AXI4 buses of the design under test and
sends one 512-bit frame per bus and design cycle on two capture ports.
The monitor routes each frame by its bus tag to one of eight identical
monitor slices, follows every transaction in the slice, and merges the
finished 128-bit transaction records into one 256-bit AXI4-Stream toward the
trace memory controller.
Configuration and microcode reach the slices over a register ring on its own
clock.

The design is built in two levels on ASAP7.
The slice (``tbm_slice``) is hardened once and placed eight times in the top
(``tbm_top``).

.. contents::
   :local:
   :depth: 1

The RTL is frozen at commit e51f514.
From then on an RTL change needs a reason from a report, a review or a
failing test, and coverage is part of every landing's checks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Contents
   * - ``clk``
     - 952.4 ps (1.05 GHz)
     - 10 ns
     - all logic except the ring
   * - ``ring_clk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - ring nodes and the ring side of each register handshake

The two clocks are asynchronous in both modes.
The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high,
both clocks at 10 ns).

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain.
Both are active low.
Each level has its own reset synchronizer in each domain, which asserts its
output asynchronously and releases it after two clock edges.
The synchronizer flip-flops have an asynchronous clear and are not scanned.
Every other flip-flop resets synchronously from its domain's synchronized
reset, or has no reset where this specification says so.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles
     - covers the two-stage synchronizers, the deepest pipeline to be
       cleared, and three ``ring_clk`` cycles so that every ring node sees
       that its ``clk`` side is in reset
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - covers the synchronizers and one whole ring flit
   * - both together
     - the longer of the two
     -

A reset of one domain leaves the other running.
No port accepts a transfer while the logic behind it is in reset.
The behaviour of each reset alone is given with the unit that it affects.

Formats
-------

Capture frame
~~~~~~~~~~~~~

A frame is 512 bits.
Bits 511 to 465 are reserved and must be zero.
A channel field whose valid bit is low is ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - bus tag
   * - 39:8
     - design-cycle stamp
   * - 40
     - AW valid
   * - 47:41
     - AW id
   * - 79:48
     - AW addr
   * - 87:80
     - AW len
   * - 90:88
     - AW size
   * - 92:91
     - AW burst
   * - 93
     - AW lock
   * - 97:94
     - AW cache
   * - 100:98
     - AW prot
   * - 104:101
     - AW qos
   * - 169:105
     - AR, with the same fields in the same order as AW (valid at 105, id
       112:106, addr 144:113, len 152:145, size 155:153, burst 157:156, lock
       158, cache 162:159, prot 165:163, qos 169:166)
   * - 170
     - W valid
   * - 298:171
     - W data
   * - 314:299
     - W strb
   * - 315
     - W last
   * - 316
     - R valid
   * - 323:317
     - R id
   * - 451:324
     - R data
   * - 453:452
     - R resp
   * - 454
     - R last
   * - 455
     - B valid
   * - 462:456
     - B id
   * - 464:463
     - B resp

Transaction record
~~~~~~~~~~~~~~~~~~

A record is 128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 31:0
     - addr
     - request address; zero for a record without a tracked request
   * - 38:32
     - id
     - transaction id
   * - 39
     - dir
     - 1 for a write, 0 for a read
   * - 47:40
     - tag
     - bus tag of the frame that carried the completing beat
   * - 55:48
     - len
     - request len
   * - 58:56
     - size
     - request size
   * - 60:59
     - burst
     - request burst
   * - 62:61
     - resp
     - for a write the B response; for a read the highest encoding among
       its beats (DECERR above SLVERR above EXOKAY above OKAY)
   * - 78:63
     - latency
     - completing beat's stamp minus the request's stamp, in design cycles,
       saturating at 65535
   * - 110:79
     - crc
     - CRC-32 data signature (below)
   * - 113:111
     - kind
     - record kind (below)
   * - 117:114
     - code
     - the microcode word's code field
   * - 118
     - sig_lost
     - the write signature was lost, in the write tracker or because the B
       reached the engine before its W-done, and crc is then zero
   * - 127:119
     -
     - reserved, zero

.. list-table::
   :header-rows: 1

   * - kind
     - Meaning
   * - 0
     - completed transaction
   * - 1
     - response on an id with no outstanding request (orphan)
   * - 2
     - request not tracked because the context store was full (overflow)
   * - 3
     - response to a request that was not tracked
   * - 4 to 7
     - defined by microcode

The data signature is the standard CRC-32 (polynomial 04C11DB7, reflected,
initial value FFFFFFFF, final exclusive OR FFFFFFFF) of the data bytes of all
beats of the burst, byte 0 of each beat first.
For a write, each byte whose strobe is low counts as 00.
A record without data has a crc of 00000000.

Record stream
~~~~~~~~~~~~~

A stream beat carries one or two records.
``rec_tdata[127:0]`` holds the first record and ``rec_tdata[255:128]`` the
second.
``rec_tkeep`` is ``0000FFFF`` for one record and ``FFFFFFFF`` for two.
Records of one slice leave in the order in which the slice produced them.
The order between slices is free.

Ports
-----

Top
~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - main clock
   * - ``rst_n``
     - in
     - 1
     - west
     - ``clk`` domain reset
   * - ``cap0_valid``, ``cap1_valid``
     - in
     - 1
     - west
     - a frame is on the port in this cycle
   * - ``cap0_frame``, ``cap1_frame``
     - in
     - 512
     - west
     - capture frame
   * - ``cap0_credit``, ``cap1_credit``
     - out
     - 1
     - west
     - one credit returned per cycle high
   * - ``rec_tvalid``
     - out
     - 1
     - east
     - AXI4-Stream valid
   * - ``rec_tready``
     - in
     - 1
     - east
     - AXI4-Stream ready
   * - ``rec_tdata``
     - out
     - 256
     - east
     - two records
   * - ``rec_tkeep``
     - out
     - 32
     - east
     - valid halves
   * - ``ring_clk``
     - in
     - 1
     - south
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring domain reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - south
     - ring flits from the ring controller
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - south
     - ring flits to the ring controller
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38
     - south
     - scan chains (below)

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock and its reset
   * - ``frame_valid``
     - in
     - 1
     - a frame is on the port in this cycle
   * - ``frame_data``
     - in
     - 512
     - capture frame
   * - ``frame_credit``
     - out
     - 1
     - one frame credit returned per cycle high
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1
     - record handshake
   * - ``rec_data``
     - out
     - 128
     - record
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and its reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring flits from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring flits to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``

The slice has one parameter, ``N_ENGINES`` (2 to 6), which the top does not
override.
It is set to 2.
The first synthesis of the slice at ``N_ENGINES`` 4 gave 88,094 cells, of
which each engine took about 16,200, against an estimate of 36,000 for the
slice.
At 2 the slice comes nearest the estimate (about 55,700 cells), with ten
macros per slice and 80 in the module.
A slice then takes one frame a cycle while the frame's id-bearing beats fall
at most one in each engine, and a frame with beats on all four id channels
takes two cycles.

Scan chains
~~~~~~~~~~~

Every flip-flop is on a scan chain except the synchronizer flip-flops.
Each chain stays in one clock domain.
The slice has four chains (``scan_in[3:0]``).
The top has 38 chains: chain ``4*s + k`` is chain ``k`` of slice ``s``
(``s`` from 0 to 7), chains 32 to 36 are the top's own ``clk`` chains and
chain 37 is its own ``ring_clk`` chain.
In the RTL the scan outputs of a level's own chains are tied low, and the
chains are stitched after placement.

Capture port protocol
---------------------

The array sends a frame by holding ``capN_valid`` high for one cycle with the
frame on ``capN_frame``.
It may send only while it holds a credit, and spends one credit per frame.
The top pulses ``capN_credit`` high for one cycle for each frame that leaves
its capture FIFO, whether the frame is routed or dropped.
The array may spend a returned credit in the cycle after it sees the pulse.
The array clears its credit count while ``rst_n`` is low.
After ``rst_n`` ends, the top returns the full capture FIFO depth in credits
on each port, one per cycle.

Slice frame protocol
--------------------

The router sends a frame to a slice in the same way, with ``frame_valid`` and
``frame_data``, and spends one slice credit.
The slice pulses ``frame_credit`` for each frame that leaves its frame buffer.
After its ``rst_n`` ends, the slice returns its full frame buffer depth (6) in
credits, one per cycle, so that the router never sends to a slice that is
still in reset.

Record handshake
----------------

``rec_valid`` and ``rec_ready`` follow the AXI4-Stream rules.
A record is transferred in a cycle in which both are high.
``rec_valid`` never falls before its record is transferred, and the record
does not change while it waits.

Beat order
----------

The AXI4 rules place a response at least one cycle after the handshake of
its own request, so a response and a request of one id in the same frame
belong to different transactions.
The slice therefore processes the beats of one frame in the order B, R, AW,
AR wherever they meet in one engine, so that a response never completes a
request that arrived in the same frame.
A W beat may arrive in the same frame as its AW, or before it.
Records of one id and direction leave the slice in the order in which their
completing beats arrived.
The order of records of different ids is free.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``.
Flits enter the top at ``ring_in``, pass the top's ring head (node 0) and then
slices 0 to 7 (nodes 1 to 8) and leave at ``ring_out``.
Each slice node adds one ``ring_clk`` cycle of latency to a flit that it
forwards, and the ring head adds one on the way in and one on the way out.
The ring logic of a level leaves reset on the second ``ring_clk`` edge after
``ring_rst_n`` rises, and a flit that arrives before then is not taken.
The ring controller therefore starts its first packet no earlier than the
third ``ring_clk`` edge after ``ring_rst_n`` rises.

A packet is four flits on consecutive ``ring_clk`` cycles with ``valid``
high: header, register address, data bits 15:0, data bits 31:16.
A read request carries data flits of zero.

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
     - requests: hops to the target; 0 is the top, 1 to 8 are slices 0 to 7
   * - 9:8
     - status
     - responses: 0 OKAY, 1 SLVERR (refused), 2 RESET (the target's
       ``clk`` side is in reset), 3 DECERR (no such node or register)
   * - 7:0
     - sequence
     - returned unchanged in the response

A slice node takes a request whose node field is 1.
It forwards any other request with the node field decreased by one, and
forwards responses unchanged.
The node that takes a request performs the access and then sends the response
packet in place of the request, with the node field zero and the address
flit unchanged.
A request that passes every slice returns to the ring head, which changes it
into a response with status DECERR.

The ring controller sends a new packet only after the response to the
previous one has left ``ring_out``.
A request that reaches a node while that node still holds another is
discarded.

An access to a register in the ``clk`` domain crosses by a four-phase
request and acknowledge handshake through two-stage synchronizers.
The address and data registers of the handshake have no reset and change only
while the request is low, so a reset of either side in mid-transfer leaves the
target register with its old value or the new one.
If the ``clk`` side is in reset, or enters reset during the access, the
access completes with status RESET and never waits for the ``clk`` side.

Register map
------------

Registers are 32 bits wide.
Unlisted bits read as zero and ignore writes.
A read or write of an address that is not listed, or a write to a read-only
register, ends with status DECERR.
Counters wrap at 2^32.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0000
     - ID
     - RO
     - [7:0] ``N_ENGINES``, [15:8] 01 (layout version)
   * - 0001
     - ENGINE_ENABLE
     - RW
     - [N-1:0] one enable per engine
   * - 0002
     - ENGINE_READY
     - RO
     - [N-1:0] the engine is enabled and its clear has finished
   * - 0003
     - FRAMES
     - RO
     - frames received
   * - 0004
     - RECORDS
     - RO
     - records sent
   * - 0005
     - DROPPED_BEATS
     - RO
     - beats and W-dones dropped for engines that are not ready
   * - 0006
     - SIG_DROPPED
     - RO
     - write signatures dropped by the write tracker, from its early-W hold
       or from its AW queue
   * - 0010 + 4e + k
     - ENGINE_COUNT
     - RO
     - counter k (0 to 3) of engine e, selected by microcode
   * - 1000 + 40h e + a
     - MICROCODE
     - RW
     - word a (0 to 63) of engine e; SLVERR while the engine is enabled

Setting an ENGINE_ENABLE bit starts the engine's clear.
The engine writes every ID-table row empty and refills its free list, and
then sets its ENGINE_READY bit.
Beats and W-dones for an engine that is not ready are counted in
DROPPED_BEATS and dropped.
Clearing the bit disables the engine at once and clears its W-done queue.
Beats that steering has already sent to the engine complete.
While every ENGINE_ENABLE bit is zero, the write tracker is held empty.
Software enables a slice's engines only while its bus has no transaction
outstanding, including after ``rst_n``, because the write tracker pairs W
bursts with AWs by arrival order.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0000
     - ID
     - RO
     - [7:0] 08 (slices), [15:8] 01 (layout version)
   * - 0010 + s
     - SLICE_MAP
     - RW
     - slice s: [7:0] tag, [8] port, [9] enable
   * - 0020, 0021
     - FRAMES_IN
     - RO
     - frames received on port 0 and port 1
   * - 0022, 0023
     - UNMAPPED
     - RO
     - frames on port 0 and port 1 whose tag matches no enabled slice
   * - 0024, 0025
     - WRONG_PORT
     - RO
     - frames on port 0 and port 1 whose slice listens on the other port
   * - 0026
     - RECORDS_OUT
     - RO
     - records sent on the record stream

A SLICE_MAP write that would give two enabled slices the same tag is refused
with status SLVERR and changes nothing.
A frame whose tag matches no enabled slice is counted in UNMAPPED and
dropped.
A frame whose tag matches an enabled slice that listens on the other port is
counted in WRONG_PORT and dropped.

Microcode
---------

Each engine reads one 28-bit microcode word for each beat in stage E0.
The address is ``{class, qualifier}``.

.. list-table::
   :header-rows: 1

   * - class
     - Beat
     - qualifier (3 bits)
   * - 0
     - AW
     - ``{lock, burst}``
   * - 1
     - AR
     - ``{lock, burst}``
   * - 2
     - R, not last
     - ``{0, resp}``
   * - 3
     - R, last
     - ``{0, resp}``
   * - 4
     - B
     - ``{0, resp}``
   * - 5 to 7
     - unused
     -

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Action when set
   * - 0
     - alloc
     - allocate a context entry and append it to the row, unless pop is
       set; an AW whose word does not allocate is counted as a lost
       request of its row
   * - 1
     - pop
     - pop the row's head entry or use up a lost request of the row (in an
       AW word, before the AW is counted as lost)
   * - 2
     - fold
     - fold the beat's data into the row's read signature (in an AW, AR or
       B word it folds whatever R data the engine last held, and the read
       signature is then undefined)
   * - 3
     - emit
     - emit a record when the beat pops an entry or a lost request
   * - 4
     - emit_orphan
     - emit a kind 1 record when the beat finds the row empty
   * - 5
     - emit_overflow
     - emit a kind 2 record when alloc finds the context store full
   * - 6
     - merge_resp
     - merge the beat's resp into the row's highest response
   * - 9:7
     - kind
     - kind of the record that emit produces for a tracked request
   * - 13:10
     - code
     - copied into every record that the beat emits
   * - 16:14
     - count
     - 0 none, 1 to 4 increment engine counter 0 to 3
   * - 27:17
     -
     - reserved, write zero

The words that give the behaviour described in this specification are listed
in the section on the engine.

.. include:: spec/slice.rst

.. include:: spec/engine.rst

.. include:: spec/top.rst

.. include:: spec/floorplan.rst

.. include:: spec/models.rst
