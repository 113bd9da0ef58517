Design review
=============

The architecture plan was reviewed before any RTL was written, against the
requirements alone.
Each case was worked through the plan step by step, from the frame at the
capture port to the record on the stream, and through the area, floorplan,
timing and power budgets.
Only faults that could be shown with a failing case were kept, and each was
fixed in the plan before the RTL of its unit began.
Rows R11 to R16 came from a second pass over the slice's detailed design and
refine the fixes of R1, R2, R5, R6 and R7.
Row R17 was found later by the message model, after the RTL was written, and
was fixed in the RTL.

Severity is high where records are lost or wrong without any error, or the
stated throughput or latency is missed, and medium where the fault needs a
rare sequence or only erodes a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The W-done of a write took one of the engine's beat slots. At the
       planned four engines, a frame with AW, AR, R and B in four engines
       and a WLAST needs five slots, so the slice ran at 500 to 800 frames
       per kcycle against 1,000.
     - high
     - Each engine has its own W-done port and queue. A W-done follows the
       row's W pointer, held in flops, and writes its signature through the
       context store's write mask. A B whose W-done is still queued takes
       the signature from the queue. Refined by R11 and R12.
     - slice ``+test=single_beat`` and ``+test=full_frames`` at 1,000
       frames per kcycle
   * - R2
     - The record buffer writes one record a cycle. RLAST and B in one
       frame, or overflow records beside them, made two to four records
       with one free place, and nothing stalled because the buffer was far
       from full.
     - high
     - Staging lanes, one per engine, take every record that the engines
       emit, and steering holds an engine's beats when its lane's free
       places cannot cover the records still to come. Refined by R13.
     - slice ``+test=record_pressure``
   * - R3
     - With a 256-entry tag map, tags 17 and 42 both went to slice 2. Both
       buses used AR id 5, so bus 42's RLAST popped bus 17's entry without
       any error.
     - high
     - One tag register per slice (tag, port, enable). A frame whose tag
       matches no enabled slice, or that arrives on the other port, is
       counted and dropped. A map write that gives two enabled slices one
       tag is refused.
     - top ``+test=routing``
   * - R4
     - Capture, router, trunk, feed and slice input registers made five
       cycles from the capture port to the slice, against four.
     - medium
     - The trunk register was removed, and the router output drives the
       trunk. The credit loop became about 5 cycles.
     - top ``+test=latency``, unit bench ``tb_frame_path``, placed
       timing of the router-to-feed paths (planned)
   * - R5
     - A takes the last context entry, B overflows, an entry frees and C is
       allocated. The responses of A, B and C then popped A, gave C's entry
       to B and reported C as lost.
     - high
     - First fixed by counting every request as lost while the row's lost
       count is not zero. That fix failed in R15 and was replaced by its
       fix.
     - slice ``+test=overflow``, unit bench ``tb_engine``, Murphi message
       model (variant 1 fails)
   * - R6
     - After a disable for a microcode reload, a dropped R left its row one
       behind and leaked its entry. After power-up the ID-table macros hold
       random rows, so the first orphan response popped a random entry.
     - high
     - Enabling an engine clears every ID-table row and refills the free
       list, and a ready bit on the ring marks the end. Beats for an engine
       that is not ready are counted and dropped. Refined by R14.
     - slice ``+test=enable_reload``, gate-level runs from random memory
       contents (planned)
   * - R7
     - With a hold of two, W1 to W3 ended before any AW. W3 was dropped,
       and AW3 took W4's signature, and so on until reset.
     - medium
     - Dropped signatures are counted, and as many AWs get a W-done
       flagged as signature lost. Refined by R16.
     - slice ``+test=early_w``, unit bench ``tb_write_tracker``, Murphi
       message model (variant 2 fails)
   * - R8
     - With the capture FIFO full and the array out of credits, ``rst_n``
       alone emptied the FIFO and no credit ever came back. A
       ``ring_rst_n`` during a tag write could clear the handshake's data
       register between request and capture, so the register took zero.
     - high
     - After ``rst_n`` the top returns its full FIFO depth in credits, and
       the array clears its count while ``rst_n`` is low. The handshake's
       address and data registers have no reset and change only while the
       request is low.
     - top ``+test=workload`` and ``+test=resets``, slice
       ``+test=resets``, unit benches ``tb_capture`` and
       ``tb_ring_bridge``
   * - R9
     - At 62% utilization the slice needs about 16,300 um2. At 161 x 101 um
       the keep-out halo reached 12 um into row 3, with about 2 um of
       height slack in the plan.
     - medium
     - The outline is derived under w >= 1.59 h + 13.6, so the slice grows
       in width, and the floorplan check holds the inequality.
     - floorplan check of the slice outline rule and the keep-out
       blockages, top floorplan with the measured slice
   * - R10
     - The slice's IR run fed it along its whole M6 pins while the top's
       run stopped at the M7 landings. With landings 30 um apart, the M6
       straps dropped about 1.35% between them, so the real drop was about
       4.3% while both runs passed.
     - medium
     - The top's M7 straps cross every slice at a pitch of 15 um or less,
       at the same positions in all eight copies, and the slice's IR run is
       fed at those landings.
     - the slice's sign-off IR run, fed at the landings read from the routed
       top (``make slice-sources-check``)
   * - R11
     - A request that overflowed left no context entry, but its W-done
       still came. It was written into the entry of a later write.
     - high
     - W-dones step through each write row's allocated and lost writes in
       request order, and the W-done of a lost write is discarded. A B of a
       lost write whose W-done is still queued removes it.
     - slice ``+test=overflow``, unit bench ``tb_engine``, Murphi message
       model (variant 3 fails)
   * - R12
     - With a request in every cycle, the context store never had a free
       write cycle, so W-dones could not write their signatures.
     - high
     - Requests write only the address and stamp macro, and W-dones write
       only the signature macro. Len, size and burst are held in flops
       beside the link array.
     - slice ``+test=single_beat``
   * - R13
     - The steering stop counted only the beats already in E0 to E4, not
       those about to be sent, so a full staging queue still took more
       records than it had places for.
     - high
     - Beats are sent only when the free places cover every record that
       beats in flight and about to be sent can emit.
     - slice ``+test=record_pressure``, unit bench ``tb_steer_records``,
       Murphi pipeline model (variant 1 fails)
   * - R14
     - Engines enabled while a write was outstanding saw its W burst
       without its AW. The tracker paired that burst with the next AW, so
       every later write signature was shifted by one.
     - high
     - Engines are enabled only while the bus has no transaction
       outstanding (a software rule in the specification). The write
       tracker is held empty while every engine is disabled, and an
       engine's W-done queue is cleared while it is disabled.
     - slice ``+test=enable_reload``, unit bench ``tb_write_tracker``,
       Murphi message model
   * - R15
     - Under the fix of R5, one brief overflow kept a busy row counting
       every new request as lost for as long as requests kept coming, so
       its transactions stayed hidden.
     - high
     - A request allocates whenever the store has room. Each entry keeps
       the number of lost requests directly ahead of it, and responses use
       those up before popping the entry.
     - slice ``+test=overflow``, Murphi message model
   * - R16
     - With W1 and W2 held and W3 dropped, the next AW was flagged as
       signature lost under the fix of R7. AW1 then lost its signature, AW2
       took W1's and AW3 took W2's.
     - medium
     - Each held signature stores the number dropped directly before it,
       and that many AWs are flagged signature lost before it is used. A
       separate count covers those dropped after the last held signature.
     - slice ``+test=early_w``, unit bench ``tb_write_tracker``, Murphi
       message model (variant 2 fails)
   * - R17
     - An AW that finds the write tracker's AW queue full gets a lost
       W-done at once, which overtakes the W-dones of older queued AWs of
       the same id. With a queue of one place, AW a, AW b (dropped), W a
       and B a give a's record ``sig_lost``, and b then takes a's
       signature. With the 16 places of the design, 17 AWs of one id ahead
       of their bursts shift every later signature of that id until it is
       idle.
     - medium
     - Each queued AW counts the dropped AWs of its id that follow it (up
       to 15), and its W-done is followed by one lost W-done for each. A
       drop goes out at once only when no AW of its id is queued. Past the
       count limit every queued AW of the id is flagged lost, so no write
       takes another's signature.
     - unit bench ``tb_write_tracker`` (three overflow cases and a random
       run on four ids), slice ``+test=aw_queue_same_id``, Murphi message
       model with an AW queue of one place
