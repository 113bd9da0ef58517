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

Three survivors are taken to be equivalent at the ports.
This is by reasoning, backed by all six runs passing on each hand-applied
copy, and not by proof, because the check does not try survivors on a
design of this size.

* 13: the inverted output of ``hold_data_low[10]`` also feeds the
  register's hold path, so the bit flips at every ring edge while the
  register holds.
  The bridge loads the write data exactly two ring edges after the register
  takes the third flit (the edges of the fourth flit and of the request), when
  the bit reads true again, and nothing else reads the register.
* 26: ``request`` is high in every cycle of ``RING_WAIT_ACK``, because it
  rises on entering that state and falls on leaving it.
  The mutant forces only its held value in the state's own branch, and the
  fourth state code that shares the branch is never reached from reset.
* 92: without the acknowledge term the ``clk`` side repeats the finished
  access in each cycle until the lowered request has come back through both
  synchronizers.
  The repeats carry the same address and data.
  A read of the slice registers has no side effect, a write of
  ``ENGINE_ENABLE`` or ``MICROCODE`` stores the value already held (an
  engine's clear starts on a change of its enable), and the bridge takes no
  answer while it is not busy.
  The next access comes at least one ring round trip later.

Survivor 105 is not reachable in a bench run.
Bit 27 of slice 1's ``RECORDS`` would first read wrong after 2^27
(134,217,728) records.
At one record a cycle that is 128 ms of simulated time, nine hours or more
at the bench's 2 to 4 us a second, and the read-only counter cannot be
started near the bit.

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
The test plan's row for the stream run does not yet list the new sections.
