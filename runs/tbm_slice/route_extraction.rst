Slice after routing: extraction and the repair of the routed layout
===================================================================

With the committed RTL (53,498 synthesized cells) the slice routed clean,
and the router's own extraction of the routed layout read:

.. code-block:: text

   ss setup_wns_ps 72.2 tns_ps 0.0 hold_wns_ps -13.4
   ff setup_wns_ps 219.5 tns_ps 0.0 hold_wns_ps -20.4

Two repairs of the routed layout on those figures changed nothing that the
next extraction saw.
The router's repair re-estimates the wires that it times, from the
placement, so it met hold by its own reckoning, and a SPEF that the router
wrote and read back gave other figures again (-45.3 ps of setup at SS).
Sign-off's timing check (``signoff run signoff/tbm_slice.toml --only
slack,electrical,clocks``) on the layout of the second repair settled it:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 588 s
         fail setup/func/SS: -0.03752 ns (at least 0), g_engine[0].u_engine.u_wdone.queue_row[0][5]$_DFFE_PP_/QN
         to g_engine[0].u_engine.u_wdone.w_skip[2][3]$_DFFE_PP_/D; 418 of 40799 endpoints miss, by 8.686 ns in all
   PASS  electrical   13 of 13 items passed, 585 s

Hold passed at every corner, and setup missed at SS by 37.5 ps.
OpenROAD's extraction of the same DEF, read into the router's timer, gives
-37.6 ps and -8.72 ns, within 0.1 ps of sign-off, so the flow now extracts
every routed layout that way: before the repair of the routed layout, which
counts delay cells from the extracted hold slack (296 endpoints under 10 ps,
one cell each), and for the final SPEF, reports and timing views.

The extracted setup is about 38 ps worse than the estimate after the
repair at global routing (+0.5 ps on the run before), mostly on the
W-done skip registers of the engines, so the setup repairs after the tree
now aim 40 ps past zero.

A 40 ps setup margin alone did not close it: the repairs reached +0.5 ps
after the tree and -15.4 ps at global routing, and the extracted layout
missed by 58.8 ps.
The W-done skip paths run through about 25 cells from ``u_wdone.queue_row``
and the ID table, all in LVT or RVT, so the slice's repairs may now also use
SLVT cells, which the specification allows up to a quarter of the cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after the tree
     - Setup WNS at global route, repaired
     - Extracted setup WNS, TNS (SS)
     - Extracted hold WNS (SS, FF)
   * - LVT and RVT, margin 0
     - -1.3 ps
     - -1.6 ps
     - -37.6 ps, -8.72 ns
     - +27.4 ps, +10.0 ps
   * - LVT and RVT, margin 40 ps
     - +0.5 ps
     - -15.4 ps
     - -58.8 ps before the hold cells
     - +19.4 ps, +6.3 ps before the hold cells
   * - with SLVT, margin 40 ps
     - +66.7 ps
     - +54.6 ps
     - +65.8 ps, 0
     - +28.8 ps, +10.0 ps

The last run has 8.0% SLVT cells (5,935 of 74,066 on the routed layout, taps
included), 70% utilization and no router violation, and the repair of the
routed layout added 342 delay cells for the endpoints under 10 ps of hold.
