Top after routing: port budgets against the ideal clock
=======================================================

The first routed top was extracted in its ECO stage and read -899 ps of setup
and -852 ps of hold at SS, and the ECO's hold repair stopped at its buffer
limit after 13,654 buffers:

.. code-block:: text

   572.7 ^ u_slice_4/clk (tbm_slice)
  1178.2 ^ u_slice_4/scan_out[2] (tbm_slice)
  1441.5 ^ scan_out[18] (out)
         0.0  952.4   clock network delay (propagated)
      -380.0  542.4   output external delay
      -899.1   slack (VIOLATED)

The capture side of every port path had no clock latency.
The stages after the clock tree read the SDC without ``clock_tree_built``, so
the port budgets counted from the ideal clock edge while the registers sat
850 ps behind it on the propagated tree.
The global-route stage did not even propagate its clocks, so the timing that
it printed before this fix was ideal-clock timing.

Every stage after the tree now reads the SDC with the tree built, propagates
the clocks and reads the SDC again once wires are estimated or extracted,
because the mean arrival moves with them.

.. list-table::
   :header-rows: 1

   * - Extracted top, SS
     - Setup WNS
     - Setup TNS
     - Hold WNS at SS, FF
   * - ports against the ideal clock
     - -899.1 ps
     - -214,254 ps
     - -851.9 ps, -468.1 ps
   * - ports against the mean arrival, before the ECO round
     - -32.4 ps
     - -99.7 ps
     - -10.7 ps, -10.9 ps
   * - the same after the ECO round
     - -32.4 ps
     - -99.5 ps
     - +24.1 ps, +7.1 ps

The slices entered as the stand-in view, so these figures are estimates.
The worst paths left are the slices' scan outputs in the functional mode and
``rec_tready`` into the record merge's skid register, both port paths that pay
the 5% derates on the whole 850 ps tree.
