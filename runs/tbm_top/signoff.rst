Top sign-off runs
=================

The first whole run of the top (``signoff run signoff/tbm_top.toml -j 4
--record``) was on the layout of commit f7818c3, with the slice of commit
2d99d41 and each slice copy counted at 49.3 mW.
It was stopped after 2 h 45 min, before drc, routing, the constraint audit
(sdc, constrained, exceptions, clocks), levels and record had reported:

.. code-block:: text

   PASS  lock size design structure rtl equiv bench coverage crossings gatesim
         placement grid macros mutants power electrical parasitics corners slack
   FAIL  lvs   fail gds/cells: 8 cells differ between the GDS and the database: u_slice_2
               (tbm_slice) is not at its place in the GDS ... only the GDS has a tbm_slice
               at 10.176 350.190 um and 3 more
   FAIL  ir    fail drop/VDD: 3.3166 % (at most 2), 23.2 mV at u_slice_0 (108.375, 59.262)
               fail drop/VSS: 3.9354 % (at most 2), 27.5 mV at u_slice_7 (315.351, 58.59)

LVS: the GDS merge passed the slice's LEF by a relative path, which the
reader takes from the DEF's folder, so it drew a dummy macro and mirrored
the row 3 and row 4 slices about its lower edge (``m0 10.176,350.19`` for a
DEF origin that needs ``m0 10.176,463.86``).
The paths are now absolute (commit 64be562), and the merged GDS places all
eight copies as the DEF does.
LVS has not been run again.

IR: the current through every wire segment of the run's VDD solution gives
the grid's resistive loss by layer:

.. code-block:: text

   layer   I2R loss
   M6      4.048 mW   (the slices' pins between the M7 landings, and the top's straps)
   M7      1.343 mW
   M8      5.507 mW
   M9      1.188 mW

The M8 straps, 1.6 um wide at a 20 um pitch, carry 45% of the loss.
Two trial builds outside main followed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - M7 straps at half the pitch (7.4 um), M8 and M9 at 10 um
     - global routing overflowed 313 gcells in the channel between the
       columns at row 2
   * - M8 and M9 at 10 um, M7 as before
     - setup +23.2 ps, hold +18.1 ps, 77,182 cells, no router violation;
       sign-off IR 1.98% on VDD and 2.27% on VSS

The second keeps every bump on a strap of its rail.
It was not committed in this round, because its layout had not been through
CI and the other checks.

Top mutants passed both bars (26 of 30 and 15 of 20 in this run; 27 of 30
and 15 of 20 in the clean CI run of 4f831c8, after the stream run's new
merge-pair check).
