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
     - one clock step of ``tbm_engine`` from a common state, memories and
       clock gates cut at their ports
     - equal, abc pdr in 28 s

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

Survivor 107 was first compared at the engine's ports on an AIG of both
copies from the all-zero state, memories included (135,914 latches after
``clk2fflogic``).
Signal correspondence (``&scorr``) merged 46,210 of them in 130 s, and
neither the proof that followed nor a second pass had an answer when they
were stopped after some ten minutes.

The proof that stands is an induction step that the tool does not have to
find.
Both copies are cut at every flop, every memory wrapper and every clock
gate, so that one clock step becomes a combinational circuit
(``method = "step"`` in ``formal/mutants.toml``).
The generated miter gives both copies the same flop outputs and inputs and
compares every flop input and every output, the memories' and clock gates'
inputs among them.
From one common state both copies therefore stay equal in every cycle, and
memories and clock gates, fed alike, answer alike.
The exception is the mutated request store.
Its read data reaches the mutant's copy as the original's only where
``push3`` (one register with ``pop3``) is high, and is free elsewhere.
Two further assertions make that sound: ``push3`` takes the original's read
enable on every clock, and the mutant's copy reads wherever the original
does, at the same address, since every other input of the store is
compared.
The store's model returns the word read on the previous clock and holds it
otherwise, so equal reads at equal addresses of equal contents give equal
data.

The proof assumes that both copies start from one state, memories included,
as the mutant check's runs do.
It takes the engine as the slice instantiates it (``N_ENGINES = 2``,
``ROW_BITS = 7``).
``make mutant-proofs-case`` shows two engine mutants ending with a
counterexample: a request store that is never read fails the assertion on
the read enable, and one read in every cycle with ``rec_addr3`` no longer
masked by ``pop3`` fails on the record register's input.

Open
----

* Both survivors stay survivors of the mutant check, whose figures are
  unchanged.
