Match engine
------------

The match engine (``tbm_engine``) pairs the requests and responses of the ids
that steering sends it and emits one 128-bit record for each completed,
orphaned or untracked transaction.
It takes one beat a cycle and never stalls.
Each beat passes five stages, E0 to E4, and its microcode word, read in E0
by beat class and qualifier, decides what the beat does to the state of its
id and whether it emits a record.

The engine has four macros: the ID table (``tbm_ram_64x64``, or
``tbm_ram_128x64`` with 2 or 3 engines), the request store and the signature
store (both ``tbm_ram_128x64``), and the microcode store (``tbm_ram_64x28``).
The links between context entries, their lost counts and their attributes
are flip-flops beside the logic, one clock gate for each entry and group.
The W-done port has its own queue and writes only the signature store, so
requests never delay it.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``tbm_engine``
     - ``g_engine[e].u_engine`` in the slice
     - pipeline, ID table, context stores, microcode store, counters
   * - ``tbm_engine_entries``
     - ``u_entries``
     - links, successor bits, lost counts and attributes of the 128 entries
   * - ``tbm_engine_free_list``
     - ``u_free_list``
     - map of free context entries
   * - ``tbm_engine_wdone``
     - ``u_wdone``
     - W-done queue and the W pointer of each write row

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - clock and synchronized reset, active high
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``enable``
     - in
     - 1
     - ``ENGINE_ENABLE`` bit of this engine
   * - ``ready``
     - out
     - 1
     - ``ENGINE_READY`` bit: ``enable`` high and the clear finished
   * - ``ucode_valid``, ``ucode_write``
     - in
     - 1
     - one-cycle microcode access request and its direction
   * - ``ucode_addr``, ``ucode_wdata``
     - in
     - 6, 28
     - microcode word address and write data
   * - ``ucode_done``, ``ucode_rdata``
     - out
     - 1, 28
     - completion pulse and read data
   * - ``counters``
     - out
     - 128
     - counter ``k`` in bits ``32k+31:32k``
   * - ``beat_valid``
     - in
     - 1
     - a beat is at the inputs in this cycle, sent only while ``ready`` is
       high and taken even if ``ready`` has fallen since
   * - ``beat_class``
     - in
     - 3
     - 0 AW, 1 AR, 2 R not last, 3 R last, 4 B
   * - ``beat_id``, ``beat_tag``, ``beat_stamp``
     - in
     - 7, 8, 32
     - AXI id, bus tag and design-cycle stamp of the beat's frame
   * - ``beat_addr``, ``beat_len``, ``beat_size``, ``beat_burst``,
       ``beat_lock``
     - in
     - 32, 8, 3, 2, 1
     - request fields (AW and AR)
   * - ``beat_resp``, ``beat_data``
     - in
     - 2, 128
     - response and R data
   * - ``wdone_valid``, ``wdone_ready``
     - in, out
     - 1
     - W-done handshake
   * - ``wdone_id``, ``wdone_crc``, ``wdone_lost``
     - in
     - 7, 32, 1
     - AW id, finished CRC-32 of the write data, signature lost in the
       write tracker
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 128
     - record, never held back
   * - ``inflight``
     - out
     - 3
     - beats in E0 to E4 that can still emit a record

All outputs come from registers except ``ready`` and ``wdone_ready``, which
follow ``enable`` in the same cycle.

Pipeline
~~~~~~~~

A beat at the inputs in cycle ``t`` is in E0 in cycle ``t + 1`` and its
record is on ``rec_valid`` in cycle ``t + 5``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - beat register; ID-table read of the beat's row; microcode read at
       ``{class, qualifier}``; the data part of the CRC step; compare of the
       row with the beats now in E1 and E2
   * - E1
     - ID-table word selected against the rows in flight in E2 and E3;
       update of head, tail, count, lost counts, response and signature;
       free-list pop or link read; W pointer and W-done queue; record
       decision
   * - E2
     - ID-table write; request-store write (allocation) or request-store and
       signature-store read (popped entry); attribute read; counters
   * - E3
     - context data, latency, record fields; the popped entry returns to the
       free list
   * - E4
     - record register (``rec_valid``, ``rec_data``)

Every beat writes its row back in E2, changed or not.
The ID table returns the old word for a read of a row that is written in the
same cycle, so a beat in E1 takes its row from the E2 register when the beat
ahead of it had the same row, else from the E3 register when the beat two
ahead had it, else from the table.
The flip-flop state (links, lost counts, W pointers, free list) is written at
the end of E1 and needs no such selection.

The qualifier of the microcode address is ``{lock, burst}`` for AW and AR and
``{0, resp}`` for R and B.

ID table
~~~~~~~~

Row ``{direction, id div N_ENGINES}`` belongs to one id and direction, with
direction 1 for AW and B and 0 for AR and R.
The row holds the id's list of allocated context entries, in request order,
and the running state of the burst in progress.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 6:0
     - head
     - oldest allocated entry
   * - 13:7
     - tail
     - youngest allocated entry
   * - 21:14
     - count
     - allocated entries, 0 to 128
   * - 25:22
     - lost_head
     - lost requests between the responded ones and the head entry
   * - 27:26
     - resp
     - highest response of the burst so far (numeric order, so DECERR is
       above SLVERR)
   * - 59:28
     - sig
     - complement of the CRC-32 register after the beats folded so far,
       which is the finished CRC of those beats
   * - 60
     - fresh
     - the last beat ended a burst; ``resp`` and ``sig`` count as zero for
       the next beat
   * - 63:61
     -
     - zero

A row of all zeros is empty, and an empty row's ``sig`` of zero stands for
the CRC's initial value FFFFFFFF.
A fold of a 128-bit beat computes ``sig' = A(sig) xor B(data) xor C``, where
``A`` is the CRC-32 register step over 128 bits, ``B`` the data step from a
zero register and ``C = A(FFFFFFFF) xor FFFFFFFF``.
``B(data) xor C`` is formed in E0, so E1 holds only ``A`` in its loop.
Every beat whose word sets ``pop`` ends the burst: it writes its signature
and response into the row with ``fresh`` set, and its record takes them from
that write.

Context entries
~~~~~~~~~~~~~~~

The engine has 128 context entries.
An entry is allocated by a request and freed by the response that pops it.

.. list-table::
   :header-rows: 1

   * - Storage
     - Bits
     - Contents
     - Written by
   * - request store
     - 31:0, 63:32
     - request address, request stamp
     - the request, in E2
   * - signature store
     - 31:0, 32, 63:33
     - write signature, signature lost, zero
     - the W-done port
   * - attribute flops
     - 12:5, 4:2, 1:0
     - len, size, burst
     - the request, at the end of E1
   * - link flops
     - 7
     - next entry of the row
     - the next request of the row
   * - successor flop
     - 1
     - the link is valid
     - cleared by the allocation, set by the next request of the row
   * - lost flops
     - 4
     - lost requests between this entry and its successor
     - the next request of the row

The lost count of requests after a row's tail is held in flops for every row
(4 bits each), because the W-done port needs it without a table read.
Each lost request is thus counted exactly once, in ``lost_head``, in the
lost flops of the entry ahead of it, or in the row's count after the tail.
This is the same information as a count ahead of each entry, kept at the
entry in front.

The free list is a map of 128 bits.
A request takes the lowest free entry.
A popped entry returns at the end of its E3, so the first request that can
take it is the beat three cycles behind the response.
Clearing sets every bit.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A word with ``alloc`` and ``pop`` both set acts as ``pop`` alone.

.. list-table::
   :header-rows: 1

   * - Beat
     - Row state
     - Action
     - Record when
   * - ``alloc``
     - a free entry exists
     - append the entry to the row; its lost count ahead is the row's
       count after the tail, which then restarts at zero
     - never
   * - ``alloc``
     - no free entry
     - the row's count after the tail counts one more lost request
     - ``emit_overflow``: kind 2
   * - AW whose word clears ``alloc`` or sets ``pop``
     - any
     - with ``pop``, the action of a ``pop`` below; then the row's count
       after the tail counts one more lost request
     - with ``pop``, as for a ``pop``
   * - ``pop``
     - ``lost_head`` above zero
     - ``lost_head`` counts one less
     - ``emit``: kind 3
   * - ``pop``
     - entries, ``lost_head`` zero
     - pop the head; the new ``lost_head`` is the popped entry's lost count
     - ``emit``: the word's kind
   * - ``pop``
     - no entries, count after the tail above zero
     - the count after the tail counts one less
     - ``emit``: kind 3
   * - ``pop``
     - no entries, no lost requests
     - nothing
     - ``emit_orphan``: kind 1

Responses thus use up the lost requests ahead of an entry before they pop
it, and each response is matched to its own request.
A brief overflow loses only the requests that found the store full.
An AW whose word does not allocate (``alloc`` clear, or ``pop`` set) is a
lost write in the same way.
Its W-done is discarded in the row's W-pointer order (see the W-done port),
its B uses the lost request up with a kind 3 record where the B's word
pops, and the allocated writes of the row keep their own signatures.
An AW whose word sets ``pop`` first pops as a response does, with its own
stamp, and a write entry that it pops has the signature that a B would
find there.
Where it uses up a lost request after the tail, the count after the tail
keeps its value.
The default words never set ``pop`` in an AW word.
An AR that its word does not allocate leaves the row unchanged.

``fold`` and ``merge_resp`` act on the row of every beat, whatever its
entries.

Records
~~~~~~~

Every record carries the beat's id, direction and tag, and the word's
``code``.

.. list-table::
   :header-rows: 1

   * - Kind
     - addr, len, size, burst
     - resp
     - latency
     - crc, sig_lost
   * - word's kind (popped entry)
     - from the entry
     - row response, including the beat's resp when its word sets
       merge_resp
     - beat stamp minus request stamp, modulo 2^32, saturating at 65535
     - read: the burst's CRC; write: the entry's signature
   * - 1, 3
     - zero
     - row response, including the beat's resp when its word sets
       merge_resp
     - zero
     - read: the burst's CRC; write: zero
   * - 2
     - addr zero; len, size and burst of the request
     - zero
     - zero
     - zero

A write record takes its signature from the signature store, or from the
W-done queue (see below), with ``sig_lost`` as the W-done gave it.
A write record whose W-done had not reached the engine in time has a crc of
zero and ``sig_lost`` set.

W-done port
~~~~~~~~~~~

``wdone_ready`` is high while ``ready`` is high and the queue of 4 W-dones
has a free place.
The W-dones of one id arrive in the order of its AWs, and a W-done is taken
at the port no earlier than the cycle in which its AW is in E0.

The W-dones of a write row step through the row's writes in request order,
allocated and lost alike.
The row's W pointer, in flops, names the write whose W-done comes next: an
entry and a number of W-dones to discard before it (the skip count, 5 bits).
When the W pointer is past the tail, it has no entry and the skip count
covers the lost writes after the tail.

Each cycle the queue head is processed against its row's W pointer:

* With a skip count above zero, the W-done is discarded and the count goes
  down by one.
  This is the W-done of a lost write.
* Else, with an entry, the signature and lost flag are written to the
  entry's word in the signature store, and the pointer moves to the entry's
  successor, with the lost count between them as its skip count.
  Without a successor, the pointer moves past the tail, with the row's count
  after the tail as its skip count.
* Else the W-done has no write to land on and is dropped, leaving the
  pointer as it is.
  This happens only to the W-dones that a count missed at its limit.

A request on a row whose W pointer is past the tail points it at the new
entry, or, when lost, adds one to the skip count.
An AW whose word sets ``pop`` moves the pointer as a response does and then
counts as a lost write in the pointer's order.
When it pops the tail entry at the pointer, the pointer moves past the
tail with a skip count that includes the AW.
When it uses up a lost request after the tail and takes that write's
W-done from the queue, the skip count stays as it was.
A request in E1 on the head's row sees the pointer after the head's step in
the same cycle.
The head waits in two cases.
In the cycle after it entered place 0 it waits, because its own AW can be
in E1 in that cycle and has then not yet moved the pointer.
A response in E1 on the head's row has the head to itself in that cycle, and
the head waits.
The head therefore never waits for a later request, whatever the
microcode.

A response that completes the write at the W pointer (the pointer at its
entry, or at its lost request, with nothing left to skip before it) takes
the first W-done of its row from the queue, wherever it stands, and removes
it.
A tracked write's record then carries that signature.
A W-done taken at the port by the end of the cycle in which the response is
in E0 is in time.
If there is none, the W-done is late: the record has ``sig_lost`` set, and
one more W-done of the row is discarded when it arrives.
A response that finds the W pointer still owing such discards does not
search the queue, and its record also has ``sig_lost`` set.
Within the limits below, a later allocated write never receives an earlier
write's signature.

Enable and clear
~~~~~~~~~~~~~~~~

After reset the engine is disabled.
When ``enable`` is high, ``ready`` is low and E0 to E3 hold no beat, the
clear starts: it writes every ID-table row zero, one a cycle, while it sets
every free-list bit and clears every row's count after the tail and every W
pointer.
``ready`` rises after the last row, 65 cycles after ``enable`` with 64 rows
and 129 cycles after it with 128 rows.

When ``enable`` falls, ``ready`` and ``wdone_ready`` fall in the same cycle
and the W-done queue is emptied.
A beat at the inputs and the beats in E0 to E4 complete and may emit
records.
Nothing else is cleared until the next enable.

Microcode port
~~~~~~~~~~~~~~

A request on ``ucode_valid`` is registered and accesses the microcode store
in the next cycle.
``ucode_done`` is high for one cycle, three cycles after ``ucode_valid``,
with ``ucode_rdata`` holding the word for a read.
An access that arrives while ``enable`` is high completes in the same way
but neither writes nor reads, and returns zero.
The microcode store holds random words after power-up, so software loads
every word before the first enable.

Default microcode
~~~~~~~~~~~~~~~~~

These words give the behaviour of this specification.
Every word not listed is zero.
Counter 0 counts AW beats, counter 1 AR beats, counter 2 R beats with RLAST
and counter 3 B beats.

.. list-table::
   :header-rows: 1

   * - Address
     - Beat
     - Qualifier
     - Word
     - Fields set
   * - 00
     - AW
     - lock 0, burst FIXED
     - 0004021
     - alloc, emit_overflow, count 1
   * - 01
     - AW
     - lock 0, burst INCR
     - 0004021
     - alloc, emit_overflow, count 1
   * - 02
     - AW
     - lock 0, burst WRAP
     - 0004021
     - alloc, emit_overflow, count 1
   * - 03
     - AW
     - lock 0, burst reserved
     - 0004021
     - alloc, emit_overflow, count 1
   * - 04
     - AW
     - lock 1, burst FIXED
     - 0004021
     - alloc, emit_overflow, count 1
   * - 05
     - AW
     - lock 1, burst INCR
     - 0004021
     - alloc, emit_overflow, count 1
   * - 06
     - AW
     - lock 1, burst WRAP
     - 0004021
     - alloc, emit_overflow, count 1
   * - 07
     - AW
     - lock 1, burst reserved
     - 0004021
     - alloc, emit_overflow, count 1
   * - 08
     - AR
     - lock 0, burst FIXED
     - 0008021
     - alloc, emit_overflow, count 2
   * - 09
     - AR
     - lock 0, burst INCR
     - 0008021
     - alloc, emit_overflow, count 2
   * - 0A
     - AR
     - lock 0, burst WRAP
     - 0008021
     - alloc, emit_overflow, count 2
   * - 0B
     - AR
     - lock 0, burst reserved
     - 0008021
     - alloc, emit_overflow, count 2
   * - 0C
     - AR
     - lock 1, burst FIXED
     - 0008021
     - alloc, emit_overflow, count 2
   * - 0D
     - AR
     - lock 1, burst INCR
     - 0008021
     - alloc, emit_overflow, count 2
   * - 0E
     - AR
     - lock 1, burst WRAP
     - 0008021
     - alloc, emit_overflow, count 2
   * - 0F
     - AR
     - lock 1, burst reserved
     - 0008021
     - alloc, emit_overflow, count 2
   * - 10
     - R, not last
     - OKAY
     - 0000044
     - fold, merge_resp
   * - 11
     - R, not last
     - EXOKAY
     - 0000044
     - fold, merge_resp
   * - 12
     - R, not last
     - SLVERR
     - 0000044
     - fold, merge_resp
   * - 13
     - R, not last
     - DECERR
     - 0000044
     - fold, merge_resp
   * - 18
     - R, last
     - OKAY
     - 000C05E
     - pop, fold, emit, emit_orphan, merge_resp, kind 0, count 3
   * - 19
     - R, last
     - EXOKAY
     - 000C05E
     - pop, fold, emit, emit_orphan, merge_resp, kind 0, count 3
   * - 1A
     - R, last
     - SLVERR
     - 000C05E
     - pop, fold, emit, emit_orphan, merge_resp, kind 0, count 3
   * - 1B
     - R, last
     - DECERR
     - 000C05E
     - pop, fold, emit, emit_orphan, merge_resp, kind 0, count 3
   * - 20
     - B
     - OKAY
     - 001005A
     - pop, emit, emit_orphan, merge_resp, kind 0, count 4
   * - 21
     - B
     - EXOKAY
     - 001005A
     - pop, emit, emit_orphan, merge_resp, kind 0, count 4
   * - 22
     - B
     - SLVERR
     - 001005A
     - pop, emit, emit_orphan, merge_resp, kind 0, count 4
   * - 23
     - B
     - DECERR
     - 001005A
     - pop, emit, emit_orphan, merge_resp, kind 0, count 4

Counters
~~~~~~~~

A beat whose word has a count field of 1 to 4 adds one to counter 0 to 3 in
its E2.
Count fields of 5 to 7 count nothing.
The counters wrap at 2^32 and are cleared by reset only, not by an enable.

In-flight count
~~~~~~~~~~~~~~~

``inflight`` counts every beat in E0 and E1, because their words are not
yet decided, and the beats in E2, E3 and E4 that emit a record.
It is registered from the beat at the inputs and the stages' next state, so
it equals that count in every cycle.
Its largest value is 5.

Limits
~~~~~~

.. list-table::
   :header-rows: 1

   * - Count
     - Largest value
     - Beyond it
   * - lost requests after a tail, between two entries, or ahead of the head
     - 15
     - further lost requests are not counted; the row's responses then pop
       entries early and its later W-dones land one write early, so its
       records are shifted against their requests until the row is empty,
       and the responses left over emit orphan records
   * - skip count of a W pointer
     - 31
     - the count stays at 31, and the W-dones beyond it are dropped when
       they find the pointer past the tail. If the row allocates a write
       before they arrive, they land on it and on the row's later writes,
       each one write early, until one of them finds the pointer past the
       tail. The frame path never waits for them.
   * - latency
     - 65535
     - the record's latency is 65535
   * - counters
     - 2^32 - 1
     - the counter wraps to zero
