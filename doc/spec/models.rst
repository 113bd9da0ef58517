Protocol models
===============

The ordering rules that a slice follows, and the engine pipeline that applies
them, are checked in two Murphi models under ``murphi/``.
``make model`` generates each verifier with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it with two threads, at most five minutes and
8 GB per run.
The target fails when a model finds an error, when a cover point of the model
is not reached (except those that a configuration names as out of its
reach), or when a run cannot start, does not finish or prints no state count.
Rumur is the Debian package ``rumur`` (``make model-tools`` installs it).
The runs are not part of CI.
The times below were measured on a shared machine and vary with its load.

Both models keep the bus as ghost state.
Every transaction has its own name, and the data of a burst is the name of
its transaction.
A record is checked against the transaction that the bus completed:
its kind (completed, orphan, overflow, untracked), the request fields that it
carries and its data signature.
A write record may have ``sig_lost`` set only when the write tracker dropped
its signature, or, in the pipeline model, when its own W-done or an earlier
one of its id was late.
Because each response is checked against the oldest outstanding request of
its id, the records of one id are also checked to be in request order.
Deadlock is checked as a liveness property: from every state a state must be
reachable in which the W-done queue (and in the pipeline model every stage)
is empty.
With the bus idle, every row, lost count and W pointer must be empty and
every context entry free, and the W-done queue may hold only late W-dones
that the skip counts will discard.

Message model
-------------

``murphi/axi_messages.m`` holds one engine with both ids and the write
tracker, and applies each message in one step.
The bus sends AW, AR, W bursts, R beats and B in any order that AXI4 allows:
responses of one id in request order, R bursts of different ids interleaved,
W bursts in AW order and possibly ahead of their AW, and orphan R and B on
an id with nothing outstanding.
A message that the monitor state does not expect stops the run with an
assertion.
The engine can be disabled at any time and enabled only while the bus is
idle, and the tracker is held empty while the engine is disabled.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - ids, all in one engine
     - 2
   * - context entries
     - 2
   * - transactions outstanding at once
     - 4 (3 is the smallest at which a lost request sits between allocated
       ones)
   * - R burst length
     - 1 or 2
   * - write tracker hold
     - 1
   * - write tracker AW queue
     - 1, so that a second AW ahead of its burst is dropped

Pipeline model
--------------

``murphi/engine_pipeline.m`` is one engine cycle by cycle, from the steering
register through E0 to E4 into a staging lane, with the structures of the
engine section: the ID table with its read registered in E0 and its write in
E2, the selection in E1 against the rows in E2 and E3, the request store
(written in E2) and signature store (written by the W-done port), the link,
successor and lost-count flip-flops written at the end of E1, the count after
each tail, the free map with the lowest free entry taken and the popped
entry returned at the end of E3, the W pointers with their skip counts, the
W-done queue with its port ahead of E1 in the cycle, and the steering stop of
the record pressure rule.
The only stall is the steering stop, and the only selection is the one in E1.

Each AW chooses its microcode word: one that sets ``alloc``, or one that sets
neither ``alloc`` nor ``pop``.
An AW of the second kind does not allocate, so it counts as a lost write of
its row, and its W-done is discarded in W-pointer order.
An AW word that sets ``pop``, which also leaves a lost write, is not in the
model.
The W-done queue head waits in the cycle after it entered place 0 and while
E1 holds a B of its row, and otherwise a head with neither a skip count nor
an entry at its W pointer is dropped.
The write tracker offers a W-done no earlier than the cycle in which its AW
is in E0.

Each cycle the model compares the pipeline with a reference that applies
every beat in one step, at the moment the beat leaves E1, to the true row.
The reference shares the timing that the specification states (popped
entries return to the free list at the end of E3).
The rows, with the row in E2 standing for its table word, and the request
store, with the request in E2 standing for its entry, must equal the
reference after every cycle, and every record leaving E4 must equal the
record that the reference made for the same beat.
A word of the signature store, once written for an allocated write, must
hold that write's own signature.

A run over reads and writes together does not finish within five minutes,
and neither does the in-time run of two ids with both AW words, so the model
runs in four configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Beats
     - Ids
     - Entries
     - AW words
     - W-dones
   * - writes, W-dones in time
     - AW, B
     - 2
     - 2
     - ``alloc``
     - enter the queue no later than the cycle in which their B enters the
       steering register
   * - writes on one id, W-dones in time
     - AW, B
     - 1
     - 2
     - both
     - as above
   * - writes, late W-dones
     - AW, B
     - 2
     - 1
     - both
     - any time from the cycle in which their AW is in E0, also after the B
       has left E0
   * - reads
     - AR, R, RLAST
     - 2
     - 2
     -
     -

Common sizes are three transactions outstanding, R bursts of one or two
beats, a staging lane of 3 places and a W-done queue of 2.
One id with two entries and three writes is the smallest size at which an
AW that does not allocate sits between two allocated writes of its row, with
its lost count kept between their entries.
A transaction keeps its name until its record has left E4 and its W-done
has arrived, and it counts against the three until then.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 228,678
     - 1,756,859
     - 7.5 s
     - no error, 12 covers reached
   * - pipeline, writes, W-dones in time
     - 258,075
     - 1,721,077
     - 17.6 s
     - no error, 5 covers reached
   * - pipeline, writes on one id, W-dones in time
     - 1,682,505
     - 6,904,311
     - 69.6 s
     - no error, 6 covers reached
   * - pipeline, writes, late W-dones
     - 1,760,531
     - 12,997,149
     - 146.2 s
     - no error, 9 covers reached
   * - pipeline, reads
     - 728,653
     - 3,283,242
     - 38.7 s
     - no error, 2 covers reached

The covers show that the collisions happen: a write allocated behind a lost
request, a lost W-done held behind a queued AW of its id, drops on both sides of a held signature, the W-done of a lost write
discarded ahead of an allocated one and removed by its B, a B that takes its
signature from the queue, a B ahead of its W-done, a B on a row that still
owes a discard, an E1 beat whose row is in both E2 and E3, an AW without
``alloc`` behind an allocated write, and a new queue head with no write to
land on while its AW is in E1.

Each model keeps the faults of the design review behind its constant
``VARIANT``, and each fails with it:

.. list-table::
   :header-rows: 1

   * - Command
     - Fault brought back
     - Result
   * - ``run_model.py --set VARIANT=1 murphi/axi_messages.m``
     - one lost count per row, allocation resumes when an entry frees (R5)
     - untracked request completed as tracked, after 6 beats
   * - ``run_model.py --set VARIANT=2 murphi/axi_messages.m``
     - one drop count, used ahead of the held signature (R7, R16)
     - signature flagged lost but was not dropped, after 4 beats
   * - ``run_model.py --set VARIANT=3 murphi/axi_messages.m``
     - W pointer over allocated entries only (R11)
     - a W-done left in the queue on an idle bus, after 7 beats
   * - ``run_model.py --set VARIANT=4 murphi/axi_messages.m``
     - lost W-done of a dropped AW sent at once (R17)
     - signature flagged lost but was not dropped, after 4 beats
   * - ``run_model.py --set WRITES=false --set VARIANT=1 murphi/engine_pipeline.m``
     - steering counts only the beats in E0 to E4 (R13)
     - staging lane overflow after AR 1 a, AR 1 b, AR 0 c (lost), R 1, R 1,
       R 0 on consecutive cycles with the lane never draining
   * - ``run_model.py --set WRITES=false --set VARIANT=2 murphi/engine_pipeline.m``
     - E1 selects against E2 only
     - ID-table row differs from the reference after AR 1 a, AR 0 b, AR 1 c
       on consecutive cycles
   * - ``run_model.py --set READS=false --set LATE_WDONE=false --set IDS=1
       --set VARIANT=3 murphi/engine_pipeline.m``
     - an AW that does not allocate leaves its row as it is, and a head with
       no write to land on waits for one
     - signature store word of an allocated write is not its own after 6
       cycles, with AW 0 a (not allocated), AW 0 b and AW 0 c in the first
       three and the W-done of a in the fifth

The runner is ``python3 murphi/run_model.py``, run from the repository, and
writes each counterexample as one step a line to ``build/model/NAME.trace``.
With ``--threads 1`` the search is breadth first and the trace is a shortest
one.

For the one lost count, the trace is:
AR 0 a, AR 0 b (the store is full), AR 1 c (lost), R 0 a, AR 1 d (allocated
although c is lost), R 1.
That R completes c on the bus, but the engine pops the entry of d.

Findings
--------

With the settled rules (W-dones stepping through allocated and lost writes,
a lost count ahead of each entry, a drop count ahead of each held signature)
neither model found an error.

AW queue overflow broke the W-done order of an id.
The slice section first gave an AW that finds the AW queue full a lost
W-done at once.
That W-done overtook the W-dones of the older AWs of the same id that were
still queued, and the engine pairs W-dones of an id in AW order.
With an AW queue of one place the message model fails after 4 beats
(``--set VARIANT=4``): AW 0 a, AW 0 b (dropped, its lost W-done is sent),
W a, B 0 a.
The record of a has ``sig_lost`` set, and b then receives the signature of
a.
With the 16 places of the design, 17 AWs of one id ahead of their bursts
shifted every later signature of that id by one until the id was idle.
The rule was settled as follows.
Each queued AW counts the dropped AWs of its id that follow it, and its
W-done is followed by that many lost W-dones.
A drop goes out at once only when no AW of its id is queued.
The message model holds the counts in the same way and now runs with a
queue of one place, so every drop is checked.

A W-done port that leaves an AW without ``alloc`` off its row, and whose
queue head waits for an allocation when it has no write to land on, gives
an earlier write's signature to a later one.
With one id the pipeline model fails after 6 cycles (``--set VARIANT=3``),
with AW 0 a (not allocated), AW 0 b and AW 0 c in
the first three and the W-done of a in the fifth.
The head waits until b is allocated and writes the signature of a into the
word of b, without ``sig_lost``.
With a counted as a lost write and the head dropped, the model passes.

The one-cycle wait of a new head depends on the tracker's bound that a
W-done comes no earlier than the cycle in which its AW is in E0.
With W-dones allowed one cycle earlier, while the AW is in the steering
register, the model fails after AW 0 a, AW 0 b with the W-done of a, AW 0 c
with the W-done of b, and two idle cycles.
The head of a is dropped in the cycle in which a is in E1, and the W-done of
b lands on the entry of a.

The wait also delays the discard of a late W-done by one cycle.
With one context entry, after AW 1 a, B 1 a (its W-done late), an idle
cycle, AW 1 b, B 1 b and the W-dones of a and b in the next two cycles, B b
in E1 finds the discard of a still owed and has ``sig_lost`` set, although
the W-done of b was in time.
The engine section states this outcome (a response that finds discards
owed does not search the queue), so the model now allows ``sig_lost`` for a B
while an earlier W-done of its id is still in the queue.

Popped entries return at the end of E3, so whether a request overflows
depends on its distance from the response that freed the entry, not only on
the order of beats.
A reference model that applies beats one at a time must return a popped
entry to the free list only for the beats three cycles or more behind the
response.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench case
   * - lost and allocated requests mixed on a row (one lost count)
     - ``tests/cases/murphi/lost_then_allocated.txt``
   * - drops between held signatures (one drop count)
     - ``tests/cases/murphi/early_w_drop_order.txt``
   * - W-done of a lost write (W pointer over allocated entries)
     - ``tests/cases/murphi/lost_write_wdone.txt``
   * - AW queue overflow
     - ``tests/cases/murphi/aw_queue_overflow.txt``
   * - an AW that does not allocate ahead of an allocated write (head
       waiting for an allocation)
     - ``tests/cases/murphi/unallocated_aw_wdone.txt``

Each case lists the bus in order, one beat a line, one frame per line:
``AW id name`` (``AW id name unallocated`` for an AW whose word sets
neither ``alloc`` nor ``pop``), ``AR id name len``, ``W name`` (the whole
burst of that write), ``R id name`` with ``last`` on the last beat, ``B id name``.
The ``record`` lines give the records that the slice must emit, in order,
with the kind, the transaction and, for writes, the signature's owner or
``sig_lost``.
The cases are written for the design's sizes where the counterexample needs
them (a hold of 4, an AW queue of 16) and for two context entries
otherwise, so a bench that runs them on the full engine first fills all but
the last two entries of the engine with requests of a third id.

Decisions
---------

The plan left these points open.
The engine section has since settled the first and the fourth in the same
way.

* A beat takes effect on its row when it leaves E1, and the W-done port acts
  ahead of E1 in the same cycle.
  The port waits while E1 holds a B of the row of the queue head.
* A W burst is one message in the message model, because AXI4 W bursts do
  not interleave.
  R beats are separate messages.
* An orphan response is sent only on an id with nothing outstanding, and an
  orphan R is one beat long.
  A response that arrives while a request of its id is outstanding cannot be
  told from a real one.
* A W-done may enter the queue in the cycle in which its AW is in E0, the
  earliest that the slice section allows.
* A response may reach the engine in the cycle after its request.
  This covers every way of packing beats into frames under the beat order
  B, R, AW, AR.
* The steering stop counts one record for the beat in the steering
  register, for each beat in E0 and E1, and for each beat in E2 to E4 that
  emits one (the engine's in-flight count).
* In the in-time configuration a B may enter the steering register in the
  cycle in which its W-done enters the queue.
  The tracker offers a W-done two cycles after the frame that paired it, and
  the B of that write comes in a later frame, so the bound holds while the
  W-done path is not backed up.
  A backed-up path gives late W-dones, which the second configuration
  covers.
* Read and write signatures are tracked by owner, not by value, so a fold of
  a wrong beat is seen, a wrong beat count is not.

What the models leave out
-------------------------

* The pipeline model never holds reads and writes in one run.
  They meet only in the free map and the staging lane, which each
  configuration exercises with two ids of one direction.
* Late W-dones are checked with one context entry only, so a late W-done
  never meets a link or a lost count between entries.
* More than one engine, the steering crossbar and the other engines' lanes,
  the frame decoder, the record builder beyond the lane, and the response
  and latency fields of a record.
* Microcode other than the default words and the AW word without
  ``alloc``, engine enable and clear in the pipeline model, and the limits
  of the counts (15, 31 and 1023), which the models never reach.
  The dropped W-dones of the W-done port come only from a count at its
  limit, so the model never drops one, and a head that waits for a later
  allocation passes as long as AWs without ``alloc`` are counted as lost.
  The write tracker's owed counts stop at 15, and the fallback past that
  limit (every queued AW of the id flagged lost) is covered by the unit
  testbench of the write tracker only.
* AWs that do not allocate meet two ids only together with late W-dones and
  one context entry.
* Resets, and the write tracker's own timing (its out queue and W-done
  delay), which the pipeline model replaces by the bounds above.
