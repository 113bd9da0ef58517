Test plan
=========

Verification starts from the specification and a reference model, both
written before the RTL.
The slice and the top each have one self-checking testbench, written from the
specification and the interface by someone other than the RTL's author.
Each bench compares every record, counter and ring response with the
reference model and ends with ``BENCH PASS`` or ``BENCH FAIL``.
A bench has at most twelve runs, named by their plusargs, and all runs of
one bench take less than 40 seconds together, because the sign-off command
repeats them on netlists and for every mutant.
The engine's protocol and pipeline are model-checked in Murphi before the
engine RTL is written.

State is "exists" for a check that is in the repository and runs, and
"planned" otherwise.

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Check
     - What it does
     - State
   * - Transaction model
     - Takes a frame stream and the ring writes and produces, for each
       slice, the expected records in order of their completing beats, the
       counters and the ring responses. It follows the beat order, the
       write tracker's pairing and hold, lost requests, W-dones of lost
       writes and engine enable and clear as the specification states.
     - planned
   * - CRC-32
     - The model's CRC is checked against the standard check value
       (``CBF43926`` for the nine bytes "123456789") and against strobed
       bytes counted as 00.
     - planned

Slice testbench
---------------

Every run loads the microcode words of the specification, enables every
engine and drives frames with random gaps, unless the row says otherwise.
The scoreboard matches every record field against the model, checks that
records of one id and direction leave in the order of their completing
beats, and counts every record, so a lost or extra record fails the run.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Stimulus and checks
     - State
   * - workload
     - Random reads and writes over every id and engine, one frame a cycle,
       ``rec_ready`` high. Prints ``FIGURE frames_per_kcycle`` over a
       steady window (goal 1,000) and gives the activity for power.
     - planned
   * - single-beat writes
     - AW and its single W beat in the same frame, back to back over every
       engine, and back to back on one engine, with B responses. Must
       sustain 1,000 frames per kcycle.
     - planned
   * - full frames
     - AW, AR, R, B and WLAST in every frame, spread over four engines.
       Must sustain 1,000 frames per kcycle.
     - planned
   * - record pressure
     - RLAST and B in every frame, overflow records beside them, and
       ``rec_ready`` toggling at random. Every record arrives once.
     - planned
   * - overflow
     - Fills every engine's context store, then mixes lost and allocated
       requests on one row, lost writes with their W-dones, and B of lost
       writes whose W-done is still queued.
     - planned
   * - early W
     - W bursts before their AWs, up to the hold and beyond it, with drops
       between held signatures and after the last one. Checks every CRC,
       ``sig_lost`` and ``SIG_DROPPED``.
     - planned
   * - beat order
     - A response and a request of one id in one frame, orphans on empty
       rows, RLAST and B of different ids in one engine, and every
       response code through ``merge_resp``.
     - planned
   * - enable and reload
     - Disables an engine in mid-traffic, reloads its microcode (SLVERR
       while enabled, OKAY while disabled), waits for an idle bus and
       enables it again. Checks ``ENGINE_READY``, ``DROPPED_BEATS`` and
       that no stale row or W-done survives.
     - planned
   * - resets
     - ``rst_n`` alone in mid-traffic, ``ring_rst_n`` alone in each
       ``clk`` cycle of a register write, both together, each at its
       minimum length, and a frame and a ring access in the first cycle
       after each reset ends. Checks the 6 credits, RESET status and that
       every register holds its old value or the new one.
     - planned
   * - registers
     - Every register read and written over the ring, with DECERR for
       unlisted and read-only addresses, forwarding with the node field
       decreased, and a second request to a busy node discarded.
     - planned
   * - latency
     - Single transactions with an idle slice. A last response beat
       reaches ``rec_data`` within 10 cycles of the slice input register.
     - planned

Top testbench
-------------

The top bench drives both capture ports with the credit protocol, takes the
record stream with the AXI4-Stream rules, and acts as ring controller with
one packet outstanding.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Stimulus and checks
     - State
   * - workload
     - Eight buses on eight slices over both ports, one frame a cycle on
       each. Prints ``FIGURE frames_per_kcycle`` (goal 2,000) and gives the
       activity for power.
     - planned
   * - routing
     - Frames of unmapped tags and on the wrong port are counted and give no
       record. A ``SLICE_MAP`` write that duplicates an enabled tag is
       refused with SLVERR. Map writes during traffic route each frame by
       the old or the new entry.
     - planned
   * - latency
     - A frame reaches each slice's input register 4 cycles after the
       capture port, seen from the slice's known latency at its outputs.
     - planned
   * - stream back-pressure
     - ``rec_tready`` held low for long periods and toggled at random.
       Beats hold while they wait, ``rec_tkeep`` is one of its two values,
       each slice's records stay in order and the capture credits stop and
       resume.
     - planned
   * - credits and resets
     - ``rst_n`` alone with full capture FIFOs and the array out of
       credits, then the workload figure. ``ring_rst_n`` alone in each
       ``clk`` cycle of a tag write. Both together from a random state,
       each at its minimum length, with a frame and a ring access in the
       first cycle after each ends.
     - planned
   * - ring
     - A request to every node 0 to 8, DECERR for nodes 9 to 15 and unlisted
       addresses, RESET status while ``rst_n`` is low, and a request sent to
       a busy node discarded.
     - planned

Unit tests
----------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Unit
     - Checks
     - State
   * - write tracker
     - Pairing in AW order, the hold and its drop counts, held empty while
       every engine is disabled.
     - planned
   * - record merge
     - Pairing of two records, order per slice, the output skid under
       ``rec_tready`` stalls.
     - planned
   * - ring node
     - Node field decrement, response in place of the request, four-phase
       handshake with either side reset in each phase.
     - planned

Protocol models
---------------

``make model`` runs the Murphi models outside CI.
Each model must finish within five minutes, and what a model leaves out is
stated beside it.
Every counterexample that a model found becomes a case of a bench run.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Model
     - Checks
     - State
   * - message model
     - AXI4 ordering of one write and one read row with two ids, W before
       AW with a hold of one, lost requests and signature drops. An
       unexpected message in any state is an error. Checks that each record
       matches its own request and data, and that nothing deadlocks.
     - planned
   * - engine pipeline model
     - E0 to E4 cycle by cycle with two context entries and two ids, the
       ID table, link array, free list and W-done queue, and only the stalls
       and bypasses of the specification. Checks ownership of entries,
       signatures, record order and deadlock.
     - planned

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
       included. The first beat after an enable is an orphan R on a random
       table.
     - planned
   * - scan shift
     - A pattern shifted through every chain (4 in the slice, 38 in the
       top) in ``shift`` mode and compared at ``scan_out`` after the
       chain's length.
     - planned
   * - four-state
     - A short simulation with every flip-flop and memory unknown at start.
       After reset no control output (valids, credits, ``rec_tkeep``) is
       unknown.
     - planned
   * - equivalence
     - The last netlist of the flow proved equal to the RTL.
     - planned

Mutants and coverage
--------------------

The sign-off command draws mutants from the RTL and runs both benches on
each.
The benches must catch 26 of 30 mutants over all modules and 14 of 20 in
control logic, from the first landing whose bench passes.
From RTL freeze, all runs together reach 90% of the RTL's lines and
branches.
A survivor is answered with a better test, and every coverage exclusion has
a written reason.
Both are planned.

Review cases
------------

Each row of the design review is a test case.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Row
     - Case
     - Run
   * - R1
     - Single-beat writes, and AW, AR, R, B and WLAST in every frame, at
       1,000 frames per kcycle
     - slice single-beat writes and full frames (planned)
   * - R2
     - RLAST and B in every frame with the record buffer not empty
     - slice record pressure (planned)
   * - R3
     - Two buses configured on one slice, unmapped and wrong-port frames
     - top routing (planned)
   * - R4
     - Capture port to slice input in 4 cycles
     - top latency (planned)
   * - R5
     - A takes the last entry, B overflows, an entry frees, C is allocated,
       then the responses of A, B and C
     - slice overflow (planned), engine pipeline model (planned)
   * - R6
     - An orphan R as the first beat after power-up, and a reload with an
       R dropped while disabled
     - gate level (planned), slice enable and reload (planned)
   * - R7
     - One early W burst more than the hold, then ordinary writes
     - slice early W (planned), message model (planned)
   * - R8
     - ``rst_n`` alone with a full capture FIFO, ``ring_rst_n`` in each
       cycle of a tag write
     - top credits and resets (planned)
   * - R9
     - Keep-out halo clear of row 3 with the measured slice outline
     - top floorplan check (planned)
   * - R10
     - Slice IR drop fed at the M7 landings
     - slice IR run (planned)
   * - R11
     - A write overflows while its W burst is under way, followed by tracked
       writes on the same row, and a B of the lost write arriving while its
       W-done is still queued
     - slice overflow (planned), engine pipeline model (planned)
   * - R12
     - Back-to-back AWs on one engine with their WLASTs in the same frames
     - slice single-beat writes (planned)
   * - R13
     - The staging queue one place short of full while beats that each
       emit a record wait to be sent
     - slice record pressure (planned)
   * - R14
     - Every engine disabled with writes outstanding, enabled again after
       the bus is idle
     - slice enable and reload (planned)
   * - R15
     - One overflow on a row that then receives a request every cycle, with
       its responses
     - slice overflow (planned), engine pipeline model (planned)
   * - R16
     - W1 and W2 held, W3 dropped, a drop between two held signatures and
       one after the last, then AW1 to AW5
     - slice early W (planned), message model (planned)
