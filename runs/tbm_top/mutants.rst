Top mutants
===========

The top's mutant check (``signoff run signoff/tbm_top.toml --only mutants
-j 4``) on commit 91fac32 passed both bars with eight survivors:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught
   control  75 % (at least 70), 15 of 20 caught
   survivor 6 (all): rtl/slice/tbm_steer.sv:127: u_slice_2.u_steer.target[3] stuck at 0
            as the condition of 'room[target[k]]'
   survivor 13 (all): rtl/slice/tbm_ring_node.sv:102: u_slice_7.u_ring_node.hold_data_low[10]
            inverted (Yosys's $dff, pin Q, bit 10 of 16)
   survivor 26 (all): rtl/slice/tbm_ring_bridge.sv:90: u_slice_7.u_ring_node.u_bridge.request
            stuck at 1 in 'if (!clk_side_up || ack_ring) begin'
   survivor 92 (control): rtl/slice/tbm_ring_bridge.sv:134: u_slice_7.u_ring_node.u_bridge.acknowledge
            stuck at 0 in '!acknowledge', in the logic of reg_valid
   survivor 95 (control): rtl/slice/tbm_record_builder.sv:127: u_slice_4.u_records.lane_pick
            inverted in 'lane_pick + 1'b1', in the logic of turn
   survivor 102 (control): rtl/slice/tbm_engine_wdone.sv:199: bit 0 of a constant inverted in
            'if (clear) begin', in the logic of u_slice_2.g_engine[1].u_engine.u_wdone.w_skip
   survivor 105 (control): rtl/slice/tbm_slice_regs.sv:75: bit 27 of 'records + 32'(record_event)'
            stuck at 0, in the logic of u_slice_1.u_regs.records
   survivor 107 (control): rtl/slice/tbm_write_tracker.sv:186: 'same_id[4'(pend_tail + 4'(i))]'
            stuck at 1, in the logic of u_slice_3.u_tracker.same_found

Each survivor was applied by hand to a copy of the RTL outside the
repository, in the named instance only.
The copies of 6, 95, 102 and 107 passed the ``stream`` run and those of 13,
26 and 92 the ``ring`` run, as in the check.

Killed
------

Four now fail the ``stream`` run through new sections, each in its own
commit.
The messages below are those of the simulator, the same on the hand-applied
copies and in the mutant check's own runs.
The four-state simulator fails the same four copies, with other record
values because it draws the bench's random data in another order, and on 102
earlier, because the W pointers have no reset and start unknown there.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Section of the stream run
     - Message on the mutant
   * - 107, the tracker's same-id search gives a dropped AW's lost W-done
       to a queued AW of another id
     - sixteen AWs ahead of their bursts and a dropped seventeenth on
       every active slice, then a second write of each id (a523a2f)
     - ``slice 3: record 0040000000007ff80b0044c2c3c86ca1, expected
       00006ba79dbe7ff80b0044c2c3c86ca1``, then the watchdog
   * - 95, the record builder always favours lane 0
     - frames that give both engines a record, one slice a port
       (2417b5c)
     - ``slice 4 sent 3 records of engine 0 in a row, while the lane of
       engine 1 also held records``
   * - 6, an AR for engine 1 is checked against engine 0's room
     - engine 1's context store full and 176 lost ARs a slice with the
       stream held off (6a03b35)
     - ``slice 2 took all 176 lost requests with the stream held off, more
       records than it can hold``, then record mismatches
   * - 102, engine 1's clear leaves row 61 waiting for a late W-done
     - a B ahead of its WLAST on ids 122 and 123, engines disabled before
       the WLAST and enabled again on an idle bus (948c7c9)
     - ``slice 2: record 00400000000000010a0033fb81272e97, expected
       00004672039900010a0033fb81272e97``

The real slices alternate their two lanes strictly in the lane section, and
the mutant sends runs of eight records from one engine.
In the lane pressure section the real slices stop with 19 of each slice's
176 lost requests still queued.
The clear mutant shows only on the row that the engine handled last before
the clear, which is why the section uses ids 122 and 123 (row 61 of each
engine).

Remaining
---------

Survivors 13, 26 and 92 sit in slice 7's ring node.
Each was applied by ``scripts/mutant_proof.py`` to a copy of its file, and
the copy's ``tbm_ring_node`` was compared with the original at its ports,
with both clocks free (``make mutant-proofs``).
The assumptions are those of the slice's record (the proofs section of the
slice mutants record): any start of each copy, both resets held at the
start, and data ports compared while their valid is high.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 13, ``hold_data_low[10]`` inverted at its output
     - equal, abc pdr in 80 s, with no relation between the clocks
   * - 26, ``request`` held high in the acknowledge wait
     - equal, abc pdr in 69 s, with no relation between the clocks
   * - 92, ``reg_valid`` without the ``!acknowledge`` term
     - different: counterexample in 21 s, with four ``clk`` edges in every
       ``ring_clk`` cycle as the interface gives

Mutant 92 starts the register access again in every ``clk`` cycle between
the acknowledge and the fall of the synchronized request, about ten
repeats an access.
The ring bridge's unit bench now fails on a second register access for one
ring access unless a ``clk`` reset came between (``FAIL second register
access for ring access 1`` on the mutant, a pass on the original).
At the slice's and the top's ports the repeats stay unseen, because they
carry the same address and data, reads have no side effect, and a write of
``ENGINE_ENABLE`` or ``MICROCODE`` stores the value already held.
A repeated ``MICROCODE`` access takes 4 ``clk`` cycles, and the next ring
access reaches the register block at least 7 cycles after the acknowledge
falls, so the last repeat is over before it.
The mutant check does not run unit benches, so 92 remains one of its
survivors.

Survivor 105 cannot be reached by a bench run.
The register map has no way to load ``RECORDS`` (read-only, zero after
``rst_n``, wrapping at 2^32), so bit 27 first reads wrong after 2^27
(134,217,728) records.
A slice takes at most one record a cycle, so that is 127.8 ms of simulated
time at 952.4 ps.
The slice bench simulates 28 to 67 us a second in Verilator (its sign-off
runs), which gives 32 to 76 minutes for the RTL alone, and the top bench,
at about 2 us a second, over 17 hours.
The bench's budget is 40 s for all runs, and a slice run's script holds at
most 24,576 operations.

After
-----

The check was run again on commit 948c7c9:

.. list-table::
   :header-rows: 1

   * - Draw
     - 91fac32
     - 948c7c9
   * - all
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - control
     - 15 of 20 (75%)
     - 18 of 20 (90%)
   * - survivors
     - 6, 13, 26, 92, 95, 102, 105, 107
     - 13, 26, 92, 105

The stream run now simulates 26 us instead of 20 us.
In the mutant check's build the six runs took 41.2 s together, at about
1.75 us of simulated time a second on a loaded machine, against 34.0 s at
about 2.0 us a second before.
At the earlier speed that is about 37 s, within the bench's 40 s, but the
margin is small.
The check itself took 1273 s against 1088 s.
All six runs pass in the simulator and in the four-state simulator.
The test plan's row for the stream run lists the new sections.

Late and owed W-dones
---------------------

The check on commit 1a877f9 passed both bars and left seven survivors:

.. code-block:: text

   survivor 13 (all): rtl/slice/tbm_ring_node.sv:102: u_slice_7.u_ring_node.hold_data_low[10] inverted
   survivor 26 (all): rtl/slice/tbm_ring_bridge.sv:90: u_slice_7.u_ring_node.u_bridge.request stuck at 1
            in 'if (!clk_side_up || ack_ring) begin'
   survivor 91 (control): rtl/slice/tbm_engine_wdone.sv:204: the value after 'if (clear) begin' stuck at 0,
            in the logic of u_slice_7.g_engine[1].u_engine.u_wdone.w_skip
   survivor 92 (control): rtl/slice/tbm_ring_bridge.sv:134: u_slice_7.u_ring_node.u_bridge.acknowledge
            stuck at 0 in '!acknowledge', in the logic of reg_valid
   survivor 98 (control): rtl/slice/tbm_engine_wdone.sv:207: the value after 'end else if (beat_valid &&
            beat_row == WROW_BITS'(r)) begin' stuck at 1, in the logic of ...u_wdone.w_skip
   survivor 105 (control): rtl/slice/tbm_slice_regs.sv:75: bit 27 of 'records + 32'(record_event)' stuck at 0
   survivor 109 (control): rtl/slice/tbm_write_tracker.sv:440: bit 2 of 'out_owing[out_tail] <= done_owed != '0'
            stuck at 0 as the condition, in the logic of u_slice_2.u_tracker.out_owing

Survivors 13, 26, 92 and 105 are the faults of the same numbers above, at
the same lines and signals.
The proofs of 13 and 26 were run again and are equal (70 s and 93 s), and
``bridge_reg_valid_without_acknowledge`` in the proofs' counterexample list
is survivor 92, and it again ends with a counterexample (21 s).
The reasons given above for 92 and 105 still hold.

In the check's netlist ``w_skip`` is a memory, so 91 and 98 are write
enables of one row each in engine 1 of slice 7.
Mutant 91 never writes row 60 (id 121) from the write beat path, so an early
B or an AW leaves the row's skip count as it was.
Mutant 98 writes row 22 (id 45) from the W-done path in every cycle, with the
skip count of the W-done queue's head row.
Mutant 109 never marks an owing W-done in place 2 of the tracker's W-done
queue, so a B can overtake a W-done queued behind it.
Slice 7 had writes only in the workload run and slice 2 only in the stream
run, and neither run held a W-done behind an owing one, or an AW between an
early B and its WLAST.

Two sections now end the workload run (slices 0, 1, 6 and 7) and follow the
AW queue overflow in the stream run (slices 0 to 5):

* Three rounds of sixteen AWs ahead of their bursts, the fifteenth on engine
  0 and owed twelve dropped AWs of its id, and the B of the sixteenth, on
  engine 1, in the frame after its WLAST. A round makes sixteen W-dones,
  so the owing one takes each place of the W-done queue once.
* Two writes of every id, the B of the first and the AW of the second ahead
  of the first's WLAST. Each row must skip the late W-done, and the second
  write keeps its own signature.

Each mutant was applied by hand to a copy of the RTL outside the
repository, switched on in one instance by a plusarg, and every copy failed:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run
     - First message on the mutant
   * - 91, slice 7 engine 1
     - workload
     - ``slice 7: record 00001c80a0ae80048b0088f92ce42951, expected
       000008b60e6700048b0088f92ce42951``
   * - 98, slice 7 engine 1
     - workload
     - ``slice 7: record 00006d5b6b1b80058a0088ad96b3c939, expected
       0000336d3eee00058a0088ad96b3c939``
   * - 109, slice 2
     - stream
     - ``slice 2: record 004000000000001e8a0033c52c5fcb02, expected
       0000788db78e001e8a0033c52c5fcb02``

The same copies fail with 91 and 98 in each engine of each slice and with
109 in each slice (40 runs, slices 0, 1, 6 and 7 in the workload run and 2
to 5 in the stream run), with the mutated rows kept at 60 and 22.
Both also fail on rows 0, 1, 31 and 63, tried in engine 0 of slice 7 and
engine 1 of slice 3 (16 runs), and other rows were not tried.
The copy passes the workload run with no mutant on, and the real RTL passes
every run.
The stream run now simulates 28 us and the workload run 16 us, and in the
check's bench the seven runs took about 30 s on a loaded machine.

The check was run again on commit a653995, with these sections:

.. list-table::
   :header-rows: 1

   * - Draw
     - 1a877f9
     - a653995
   * - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - control
     - 15 of 20 (75%)
     - 18 of 20 (90%)
   * - survivors
     - 13, 26, 91, 92, 98, 105, 109
     - 13, 26, 92, 105

Mutants 91 and 98 were caught by the workload run and 109 by the stream run.
The mutant stage took 1722 s on a loaded machine.
