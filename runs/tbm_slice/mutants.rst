Slice mutants
=============

The slice's mutant check (``signoff run signoff/tbm_slice.toml --only
mutants``) passes both bars with two survivors, both in control logic, and
the bench catches every mutant of the whole draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 529 s
   survivor 92 (control): rtl/slice/tbm_ring_bridge.sv:56: 'req_valid && ring_state == RING_IDLE'
            inverted as the condition of 'if (req_valid && ring_state == RING_IDLE) begin',
            in the logic of u_ring_node.u_bridge.hold_wdata
   survivor 107 (control): rtl/slice/tbm_engine.sv:651: g_engine[1].u_engine.u_request_store.rd_en stuck at 1

This run (``--only mutants -j 2``) was made after the record format check
was added to the bench, and it draws the same survivors as the last whole
run of the slice, 30 of 30 in all and 18 of 20 in control.

Proofs
------

Each survivor was applied by ``scripts/mutant_proof.py`` to a copy of its
file under ``build/``, and the copy's module was compared with the original
(``make mutant-proofs``, list in ``formal/mutants.toml``).
The target fails on a proof that fails, times out or ends without an answer,
and ``make mutant-proofs-case`` shows two mutants that change the ports
ending with a counterexample.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Scope of the proof
     - Outcome
   * - 92, ``hold_wdata`` loaded in every ring cycle but the accepting one
     - ``tbm_ring_node`` with its bridge, both clocks
     - equal, abc pdr in 149 s and 250 s in two runs
   * - 107, the request store of engine 1 read in every cycle
     - ``tbm_engine``
     - not proved (below)

The ring node's proof runs both copies on one set of inputs, with each
clock as a free input of the solver's time steps.
It assumes the following:

* Both copies start from any state, each its own.
  ``ring_rst`` and ``rst`` are held until each clock has risen three times
  since the other's first edge.
  After that every input, both resets and ``rst_n`` included, is free.
* At least one ``clk`` edge falls between two ``ring_clk`` edges (the
  interface gives 4.0 ns against 952.4 ps, four or five).
* ``ring_out_valid`` and ``reg_valid`` must be equal in every step.
  ``ring_out_data`` is compared while ``ring_out_valid`` is high, and
  ``reg_write``, ``reg_addr`` and ``reg_wdata`` while ``reg_valid`` is high,
  the only cycles in which the slice's register block reads them.

Without the clock relation, survivor 92 is not equal.
A ring reset cuts an access after its request has crossed, and the ring side
takes the first flits of the next packet into the node before the ``clk``
side, which has not ticked in the meantime, reads the write data.
The original then writes the cut access's data and the mutant the new
packet's.

Survivor 107 was compared at the engine's ports on an AIG of both copies
from the all-zero state, memories included (135,914 latches after
``clk2fflogic``).
Signal correspondence (``&scorr``) merged 46,210 of them in 130 s (with
four frames of induction, 37,182), and neither the proof that followed nor
a second pass had an answer when they were stopped after some ten minutes.
The survivor therefore stays equivalent by reasoning only, and the proof is
not part of ``make mutant-proofs``.
The read data of the request store is used only in E3 and only through
``pop3``, which is the registered read enable (``v2 && pop2``).
A read in every cycle returns the same word in the cycle after each real
enable and is masked to zero elsewhere.

Open
----

* Survivor 107: the proof at the engine's ports (above).
* Both survivors stay survivors of the mutant check, whose figures are
  unchanged.
