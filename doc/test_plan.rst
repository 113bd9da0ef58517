Test plan
=========

Verification starts from the specification and a reference model, both
written before the RTL.
The slice and the top each have one self-checking testbench, written from the
specification and the interface by someone other than the RTL's author.
Each bench compares every record, counter and ring response with its
expectation and ends with ``BENCH PASS`` or ``BENCH FAIL``.
A bench has at most twelve runs, named by their plusargs, and all runs of
one bench take less than 40 seconds together, because the sign-off command
repeats them on netlists and for every mutant.
Unit benches cover single modules in more depth and at other engine counts.
The engine's protocol and pipeline are model-checked in Murphi.

State is "exists" for a check that is in the repository, and "planned"
otherwise.
The slice is verified at ``N_ENGINES`` 2, the value it is built with.

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Check
     - What it does
     - State
   * - ``model/tbm_model.py``
     - Transaction model of a slice: takes frames and ring accesses and
       gives the records in order, the counters and the ring responses. It
       follows the beat order, the write tracker's pairing, hold and AW
       queue, lost requests with the limit of 15 on each lost count, AWs
       that their word does not allocate (``alloc`` clear, or ``pop`` set,
       which pops first), W-dones of lost writes, and engine enable and
       clear. It stops with an error where a lost count past its
       limit would make the W pointer skip too few W-dones, and where a
       write is allocated while W-dones beyond the skip count of 31 are
       still owed, which it does not follow.
     - exists
   * - ``model/test_model.py`` (``make model-check``)
     - Checks the model against figures and cases of the specification:
       the CRC-32 check value ``CBF43926`` of "123456789", strobed bytes
       counted as 00, frame and record fields, a response and a request in
       one frame, lost requests ahead of an entry, the W-done of a lost
       write, an AW that its word does not allocate among tracked writes,
       an AW whose word pops, W-dones beyond the skip count, entry reuse three cycles after its
       response, the lost count's limit, and the hold overflow.
     - exists
   * - ``model/slice_cases.py`` (``make slice-cases``)
     - Writes each slice run's script and expected records into
       ``tests/cases/slice`` from the model. ``make slice-cases-check``
       fails when the committed scripts differ from what it writes now.
     - exists

Slice testbench
---------------

``tb/slice/tbm_slice_tb.sv`` plays the script of its run
(``tests/cases/slice/NAME.hex``): frames with the credit protocol, ring
accesses, ``rec_ready`` patterns and resets.
Its scoreboard matches every record against the model's, so a lost, extra or
changed record fails the run, and it fails on an unknown ``frame_credit`` or
``rec_valid`` after reset.
A run ends as failed when frames have waited 20,000 cycles for a credit.
Every run first checks the bench's own CRC-32 function against the check
value.

Where a disable lands in a stream of frames follows the ring's timing, which
the model does not know.
For such a stream the bench starts the ``ENGINE_ENABLE`` write while the
frames flow, and takes the model's records of the stream in order for as
long as the slice sends them.
At the end of the stream it reads ``DROPPED_BEATS`` and fails the run unless
the records and the rise of ``DROPPED_BEATS`` add up to the beats sent and
both are above zero.

Every run also checks the record format on every record that the slice
presents (``rec_valid`` high), taken or not: bits 127:119 must be zero.
The top's timing sets them to constant 0 by case analysis at each slice's
``rec_data``, so this check covers that exception.
``make bench-slice-record-case`` sets bit 123 at the slice's output through
``+record_fault_bit``, and the run fails with ``record bits 127:119 are 010,
not zero``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Stimulus and checks
     - State
   * - ``+test=workload``
     - Random reads and writes of one to eight beats over every id, one
       frame a cycle. Prints ``FIGURE frames_per_kcycle`` over a steady
       window (goal 1,000) and gives the activity for power. A second
       window with short bursts has nearly a record every frame.
     - exists
   * - ``+test=single_beat``
     - Single-beat writes with AW and W in one frame over every engine, B
       two frames behind in another engine, then back-to-back AW and W into
       one engine. Each window must reach 1,000 frames per kcycle.
     - exists
   * - ``+test=full_frames``
     - One beat in every engine and a WLAST in every frame, at 1,000 frames
       per kcycle. With 4 or more engines the run puts AW, AR, R, B and
       WLAST in every frame.
     - exists
   * - ``+test=record_pressure``
     - Both context stores of some engines full, overflow records beside
       RLAST and B in every frame, and ``rec_ready`` held low until the
       buffer and the lanes are full.
     - exists
   * - ``+test=overflow``
     - The R5 sequence, a write that overflows while its burst is under
       way, one overflow on a busy row, and every engine full with lost
       and tracked requests of both directions. The store filled to its
       last entry while the oldest entry frees every fourth frame, then one
       request more. Sixteen lost writes on every write row of both full
       engines, with each row's AWs ahead of its bursts, so that the count
       after the tail stops at 15 and the last B of each row is an orphan.
       Then AW words that do not allocate: one AW and its single-beat burst
       a frame at 1,000 frames per kcycle (``FIGURE frames_per_kcycle_2``),
       and FIXED bursts left unallocated among tracked writes on each row,
       where every tracked write's record must carry its own signature.
       Then 32 lost writes of one id ahead of their bursts in a store full
       of reads, so that the W pointer's skip count stops at 31, and the
       W-done beyond it must be dropped for the writes and responses behind
       it to pass. Last, in every engine, 24 lost writes of one id ahead of
       their bursts and a tracked write of that id allocated after the
       first burst, whose record carries its own signature only if the
       skip count keeps its value above 15. Then exclusive writes traced
       at their AW, whose words (04 to 07) pop and emit with code 5: on
       two ids of each engine, AR and R EXOKAY, the exclusive AW on an
       empty row, a normal AW, both bursts, three idle frames, B EXOKAY and
       B OKAY, one frame a cycle. With a B EXOKAY word that only counts,
       the B OKAY uses up the exclusive write's lost request (kind 3, crc
       zero) and the normal write stays outstanding. With the default word,
       the B EXOKAY gives the kind 3 record and the B OKAY the normal
       write's record with its own signature. Then, on one id of each
       engine and with the WRAP word also setting ``alloc``, a popping AW
       on a write whose W-done was applied, on the tail entry at the W
       pointer before its burst, on a row holding only lost requests (the
       lost write's W-done long gone, or its WLAST in the AW's frame or the
       frame before), and behind a lost request ahead of the head. The
       ordinary writes of the row after each must carry their own
       signatures.
     - exists
   * - ``+test=early_w``
     - One early burst more than the hold, then ordinary writes. A drop
       between two held signatures and one after the last. W in the frame
       of its AW while the hold is not empty. An AW dropped by the full AW
       queue whose id matches exactly one queued AW, at each of its 16
       places. A full AW queue whose last two AWs, P and X, are in
       different engines, then 4 to 15 AWs of P's id that the queue drops,
       so that X's W-done waits behind the lost W-dones that P owes. The B
       of X comes 1 to 3 cycles after its WLAST, with idle cycles or the
       first dropped bursts in between, and must carry X's own signature.
       Then Bs on the row of engine 0's head W-done keep that engine's
       W-done queue full while more WLASTs for engine 0 arrive, so the
       tracker's head W-done is refused with the W-done of a write X in
       engine 1 behind it. The B of X comes 1 to 3 frames after its WLAST,
       and once more with the queue full only in the cycle before the B of
       X. Every record of X must carry its own signature.
     - exists
   * - ``+test=beat_order``
     - A response and a request of one id in one frame, on an empty row and
       on a row with a request outstanding. RLAST and B of different ids in
       one engine. Every response code and request qualifier, a saturated
       latency and a wrapping stamp, and tags changing between frames.
       Microcode in which every word has its own code and counter. A B one
       frame behind its WLAST that takes its W-done from each place of the
       engine's W-done queue, while the B beats of older writes hold the
       queue's head.
     - exists
   * - ``+test=enable_reload``
     - An orphan as the first beat after reset and enable. Microcode
       refused while enabled. A disable with transactions outstanding, a
       reload and an enable once the bus is idle. Every engine disabled
       with a burst under way, and with a burst held before its AW. Six
       streams of 120 orphan RLAST beats of one engine, one a frame, with
       that engine disabled 30 to 95 beats in, each checked for its records
       and the rise of ``DROPPED_BEATS``. A reset ends the run, because the
       model has no figure for the counters after these streams.
     - exists
   * - ``+test=resets``
     - Both resets at their minimum length from the start state, with an
       access at once after. ``rst_n`` alone in mid-traffic, with a frame
       and an access in the first cycle after it. ``ring_rst_n`` alone in
       mid-traffic and in each ``clk`` cycle of a register write. ``rst_n``
       in each cycle of a write. Both together in mid-traffic.
     - exists
   * - ``+test=registers``
     - Reset values, read-only and unlisted addresses, enable bits above
       ``N_ENGINES``, 28-bit microcode words, forwarding with the node field
       decreased, a request to a busy node discarded, and counters after
       traffic.
     - exists
   * - ``+test=latency``
     - Single transactions into an idle slice: a last response beat
       reaches ``rec_valid`` 8 cycles after the slice input register
       (prints ``FIGURE record_latency_cycles``).
     - exists
   * - ``+test=table_patterns``
     - Lost counts that differ from row to row, tails holding lost counts
       on every row, entries freed in random order over the whole store and
       the store filled again, writes of two rows queued ahead of their
       bursts, two writes on every write row queued ahead of their bursts,
       and microcode with a code, kind and counter of its own for each word.
     - exists
   * - ``+test=aw_queue_same_id`` (``make bench-slice-open``)
     - 17 AWs of one id ahead of their bursts, so that only the 17th loses
       its signature (R17). It was written while R17 was open and runs
       apart from the sign-off runs. It failed on the tracker before the
       fix, and its result on the fixed tracker is not yet recorded.
     - exists

Top testbench
-------------

``tb/top/tbm_top_tb.sv`` drives both capture ports with the credit protocol,
takes the record stream with the AXI4-Stream rules and acts as ring
controller with one packet outstanding.
It predicts each slice's records from the traffic that it generates and
checks the top and slice counters over the ring.
Every frame that it sends carries nonzero random AW and AR cache, prot and
qos.
The testbench reaches the design only through the top's ports, so the slice
frame pins are checked by the unit testbench
``tests/unit/top_units/tb_frame_pins.sv``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Stimulus and checks
     - State
   * - ``+test=workload``
     - Eight buses on eight slices over both ports, one frame a cycle on
       each. Prints ``FIGURE frames_per_kcycle`` (goal 2,000). Then holds
       the stream off until both ports run out of credits, applies
       ``rst_n`` alone with full capture FIFOs, and measures the figure
       again with the maps and enables rewritten. Ends with the late
       W-done and owed W-done sections of the stream run on its own
       slices.
     - exists
   * - ``+test=routing``
     - Unmapped and wrong-port frames are counted and give no record. A
       ``SLICE_MAP`` write that duplicates an enabled tag is refused with
       SLVERR and changes nothing, a disabled entry may reuse a tag, and an
       entry may be rewritten with its own tag. A ``SLICE_MAP`` write among
       frames routes a first run of them whole and drops the rest.
     - exists
   * - ``+test=latency``
     - A read on every slice from each port. The last response beat at the
       capture port reaches ``rec_tvalid`` after the capture-to-slice,
       slice and merge latencies of the specification.
     - exists
   * - ``+test=ring``
     - Every node, the top register map with reset values and access
       types, slice registers through the ring, a request to a busy node
       discarded, RESET while ``rst_n`` is low with the top's ``ID`` still
       read, and an access right after ``rst_n``.
     - exists
   * - ``+test=resets``
     - ``ring_rst_n`` alone across a ``SLICE_MAP`` write with frames
       flowing, ``rst_n`` alone across a ``SLICE_MAP`` write, both resets
       from a state that traffic left, then a frame and an access at once,
       and an access in the first ring cycle after ``rst_n``.
     - exists
   * - ``+test=stream``
     - The record stream held off, toggled and released, with six slices
       on three pair nodes in both halves of the merge. Beats hold while
       they wait, each slice's records stay in order, and the capture
       credits stop and resume. After the hold-off, each pair node must
       take its two slices' records in turn, so no slice sends more than
       four in a row among the first 32 records of its pair.
       Then, on every active slice: sixteen AWs ahead of their bursts and
       a seventeenth that the write tracker drops (only that write loses
       its signature); three rounds of sixteen AWs ahead of their bursts
       whose fifteenth, on engine 0, is owed twelve dropped AWs of its id,
       with the B of the sixteenth, on engine 1, in the frame after its
       WLAST, which steering must hold until the owed W-dones are out
       (the rounds put the owing W-done in every place of the write
       tracker's W-done queue); two writes of every id, the B of the first
       and the AW of the second ahead of the first's WLAST, so that each
       row of each engine must skip the late W-done and the second write
       keeps its signature; frames that give both engines a record, where no
       engine sends more than two records in a row while the other's lane
       holds records; engine 1's context store full and 176 lost ARs with
       the stream held off, which the slice must not take all at once; and
       a B ahead of its WLAST with the engines disabled before the WLAST
       and enabled again, after which both ids keep their signatures.
     - exists
   * - ``+test=gaps``
     - Requests to the ring head cut short by a gap in ``valid``, each
       followed by 40 idle ``ring_clk`` cycles. A read header alone gets no
       response, and the ``ID`` read after it is answered C0A4 0000 0108
       0000. A slice's request after a header alone passes the ring head
       whole. ``SLICE_MAP`` writes of two and three flits get no response
       and leave the register unchanged. A read past the last slice, cut to
       two flits, leaves ``ring_out`` as two flits with a DECERR header, and
       the accesses after it and a write past the last slice are answered
       correctly.
     - exists

Unit tests
----------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Bench
     - Checks
     - State
   * - ``tests/unit/engine/tb_engine.sv`` (``run.py``)
     - The engine against its own reference at 2, 3 and 4 engines: the
       context store filled, allocated and lost requests mixed on one row,
       a B of a lost write that finds its W-done still queued, random traffic,
       and no unknown control output after reset.
     - exists
   * - ``tests/unit/slice_units/tb_write_tracker.sv``
     - Pairing against a reference, with W-dones checked in each id's AW
       order, the hold and its drop counts, AW queue overflow on one id and
       past the owed-count limit, the AW and WLAST of one frame, a random
       run on four ids, and the tracker emptied by a disable.
     - exists
   * - ``tests/unit/slice_units/tb_steer_records.sv``
     - Steering and record builder with engine models: every beat emitting
       against a stalled stream, and no record lost.
     - exists
   * - ``tests/unit/slice_units/tb_ring_node.sv``, ``tb_ring_bridge.sv``
     - Node field handling, discards, responses in place of the request,
       and the bridge with either side reset in each phase. The bridge
       must start exactly one register access for each ring access, unless
       a ``clk`` reset comes between.
     - exists
   * - ``tests/unit/top_units/tb_capture.sv``
     - Credits after reset, sustained rate, head stalls, ``rst_n`` with a
       full FIFO and the array out of credits.
     - exists
   * - ``tests/unit/top_units/tb_frame_path.sv``
     - Capture ports, router and feed registers with slice models: delivery
       in cycle 3 at the slice port, unmapped and wrong-port frames, one
       slice per port at full rate, and ``rst_n`` in mid-traffic.
     - exists
   * - ``tests/unit/top_units/tb_frame_pins.sv``
     - The whole top RTL with a stand-in for ``tbm_slice``
       (``tests/unit/top_units/tbm_slice.sv``) on every slice, which
       returns 6 credits after reset and one for each frame and forwards
       the ring unchanged. 400 frames
       with nonzero AW and AR cache, prot and qos and random reserved bits
       go in through both capture ports to all eight slices, mapped over
       the ring. Every frame must reach its slice once, with bits 104:94,
       169:159 and 511:465 of ``frame_data`` low and the other bits as
       sent.
     - exists
   * - ``tests/unit/top_units/tb_record_merge.sv``
     - Rate with the stream always ready, random sources and sink, order
       per slice, and reset in mid-traffic.
     - exists
   * - ``tests/unit/top_units/tb_ring_head.sv``
     - Top registers, refused ``SLICE_MAP`` write, counters, DECERR past
       the last slice, requests of one to three flits cut short by a gap,
       for the ring head and past the last slice, and each reset alone.
     - exists

Protocol models
---------------

``make model`` runs the Murphi models outside CI, each at the settled rules,
where every property must hold.
Each model also has variants that restore a rule that was given up, and each
such variant must fail with the counterexample that the rule was given up
for.
Their sizes, results and what they leave out are given in the protocol
models section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Model
     - Checks
     - State
   * - ``murphi/axi_messages.m``
     - The AXI4 messages of one bus with two ids and two context entries
       in one engine, the write tracker's queue and hold, lost requests and
       W-dones, engine enable and disable. An unexpected message in any
       state is an error. Checks that each record matches its own request
       and data, and that the engine and tracker are empty on an idle bus.
       Variant 1 (one lost count per row) fails as in R5, variant 2 (one
       drop count ahead of the held signature) as in R7 and R16, and
       variant 3 (W pointer over allocated writes only) as in R11. With an
       AW queue of one place it found R17.
     - exists
   * - ``murphi/engine_pipeline.m``
     - One engine with two ids, cycle by cycle from the steering register
       to E4, with the ID table, links, free list, W-done queue and staging
       lane, and only the stalls and bypasses of the specification, against
       a reference that applies each beat in one step. AWs whose word sets
       neither alloc nor pop are lost writes of their row, and a W-done
       head with no write to land on is dropped after its first cycle in
       place 0. It runs in four configurations (writes with W-dones in
       time, the same on one id with AWs that do not allocate, writes with
       late W-dones, reads). Variant 1 (steering counts only the beats in
       E0 to E4) fails as in R13, variant 2 (E1 selects against E2 only)
       fails on three ARs of one id two cycles apart, and variant 3 (the
       W-done port that leaves such an AW off its row and lets the head
       wait) writes an AW's signature into the next allocated write.
     - exists
   * - ``tests/cases/murphi``
     - Each counterexample of the models written as a bus sequence with the
       records that the slice must emit: lost and allocated requests on one
       row, drops between held signatures, the W-done of a lost write, AW
       queue overflow, and an AW that does not allocate ahead of an
       allocated one. The same sequences run in the slice runs named in
       the review cases below. A bench that replays these files directly is
       planned.
     - exists

Netlist and test-mode runs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Run
     - Checks
     - State
   * - gate level
     - Every bench run on the synthesized and the final netlist of each
       level, from three random starts and from all ones, memories
       included, by the sign-off command. The ``enable_reload`` run's first
       beat after enable is an orphan R on such a random table.
     - planned
   * - random start (``make resets-random``)
     - The ``resets`` run of each bench from three random two-state starts
       (seeds 1 to 3) of every register and memory bit of the design,
       macro models included, on the RTL and on the final netlists (the
       top with the slice's netlist), with cell models from the Liberty
       functions and no timing. All twelve runs pass, each in 1 to 2 s on
       the RTL, 9 to 12 s on the slice's netlist and 112 to 127 s on the
       top's. ``make resets-random-case`` removes the reset of the slice's
       credit count, and all three seeds then fail. The other runs are not
       made from random starts.
     - exists
   * - four-state (``make bench-slice-fourstate``, ``bench-top-fourstate``)
     - Every bench run in a four-state simulator. The benches fail on an
       unknown ``frame_credit``, ``rec_valid``, ``rec_tvalid`` or
       ``ring_out_valid`` after reset, and on a record with unknown bits.
     - exists
   * - scan shift
     - A pattern shifted through every chain (4 in the slice, 38 in the
       top) in ``shift`` mode and compared at ``scan_out`` after the
       chain's length, with the inversion at every stage.
     - planned
   * - equivalence
     - The last netlist of the flow proved equal to the RTL.
     - planned

Mutants and coverage
--------------------

The sign-off command draws mutants from the RTL and runs the bench on each.
The benches must catch 26 of 30 mutants over all modules and 14 of 20 in
control logic, from the first landing whose bench passes.
From RTL freeze, all runs together reach 90% of the RTL's lines and
branches.
A survivor is answered with a better test or a proof that it is
equivalent, and every coverage exclusion has a written reason.

``make mutant-proofs`` applies each survivor in ``formal/mutants.toml`` to
a copy of its file and proves the copy's module equal to the original at
its ports, with both clocks free where the module has two.
A module too large for that is proved one clock step at a time: both copies
are cut at every flop, memory and clock gate and compared from one common
state, and the mutated memory's read data is shared only where the original
read it.
It fails on a proof that fails or ends without an answer.
``make mutant-proofs-case`` runs the same proofs on mutants that change the
ports (``tests/cases/mutants``), each of which must end with a
counterexample.
The survivors, the assumptions of each proof and what stays open are in
the mutant records of both levels.

Review cases
------------

Each row of the design review is a test case.

.. list-table::
   :header-rows: 1
   :widths: 8 57 35

   * - Row
     - Case
     - Run
   * - R1
     - One beat in every engine and a WLAST in every frame, and single-beat
       writes back to back, at 1,000 frames per kcycle
     - slice ``+test=full_frames``, ``+test=single_beat``
   * - R2
     - RLAST and B in every frame beside overflow records, with the record
       buffer not empty
     - slice ``+test=record_pressure``
   * - R3
     - Unmapped and wrong-port frames, a duplicate enabled tag refused
     - top ``+test=routing`` and ``+test=ring``
   * - R4
     - Capture port to slice input in 4 cycles, for every slice from each
       port
     - top ``+test=latency``, ``tb_frame_path``
   * - R5
     - A takes the last entry, B overflows, an entry frees, C is allocated,
       then the responses of A, B and C
     - slice ``+test=overflow`` and ``+test=table_patterns``,
       ``tb_engine``, message model variant 1
   * - R6
     - An orphan R as the first beat after reset and enable, and a reload
       after a disable with transactions outstanding
     - slice ``+test=enable_reload``, gate level from random tables
       (planned)
   * - R7
     - One early W burst more than the hold, then ordinary writes
     - slice ``+test=early_w``, ``tb_write_tracker``, message model variant
       2
   * - R8
     - ``rst_n`` alone with full capture FIFOs, ``ring_rst_n`` in each
       ``clk`` cycle of a register write
     - top ``+test=workload`` and ``+test=resets``, slice
       ``+test=resets``, ``tb_capture``, ``tb_ring_bridge``
   * - R9
     - Keep-out halo clear of row 3 with the measured slice outline
     - slice outline rule and keep-out blockages in the floorplan check
       (``scripts/check_floorplan.py``)
   * - R10
     - Slice IR drop fed at the M7 landings
     - the slice's sign-off IR run, fed at the landings read from the routed
       top (``make slice-sources-check``)
   * - R11
     - A write overflows while its burst is under way, a later write on its
       row is tracked, and the B of the lost write comes while its W-done
       may still be queued
     - slice ``+test=overflow``, ``tb_engine``, message model variant 3
   * - R12
     - Back-to-back AW and W into one engine with no response in between
     - slice ``+test=single_beat``
   * - R13
     - Every beat emitting a record against a stalled stream
     - slice ``+test=record_pressure``, ``tb_steer_records``, pipeline
       model variant 1
   * - R14
     - Every engine disabled with a burst under way, and with a burst held
       before its AW, then enabled on an idle bus
     - slice ``+test=enable_reload``, ``tb_write_tracker``
   * - R15
     - A brief overflow on a row that takes a request every frame, with
       overlapping reads
     - slice ``+test=overflow``, message model
   * - R16
     - A drop between two held signatures and one after the last held one
     - slice ``+test=early_w``, ``tb_write_tracker``, message model variant
       2
   * - R17
     - AW a and AW b of one id with b dropped by a full AW queue, then W a
       and B a, and 17 AWs of one id ahead of their bursts
     - ``tb_write_tracker``, slice ``+test=aw_queue_same_id``, message
       model with an AW queue of one place
