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

Denser M8
---------

Sign-off injects each slice copy's current at the middle of each of its
supply pins, so the current enters the top's grid at the nearest M7 strap
and spreads over M8 from there.
The worst drop sat at the M7 to M8 crossings above the slices' centre line,
and the average drop over the die was under a fifth of the worst.
In trials on the routed top of the 10 um build, only the slices were kept as
loads and the grid was regenerated between runs (each about 3 minutes,
matching that build's 2.27% on VSS):

.. list-table::
   :header-rows: 1

   * - Grid change (M7 as before)
     - Worst VSS drop
   * - M8 and M9 1.6 um at 10 um (the 10 um build)
     - 2.27%
   * - and M7 straps doubled over the slices only
     - 2.16%
   * - M9 2.0 um at 10 um
     - 2.27%
   * - M8 2.0 um at 6.4 um, M9 1.6 um at 10 um
     - 1.54%
   * - both of the last two, and M7 doubled over the slices
     - 1.43%

M8 is held to 2.0 um by the deck's largest width (M8.W.5), and the grid
generator needs a pitch of at least twice the width and spacing, which
gives 6.4 um at a spacing of 1.2 um.
M9 stays at 10 um, so that every bump stands on a strap of its own rail.
The M8 change went into the flow (commit 95f92b7), without the extra M7
straps, which would move the slice's landing points.
The sign-off power and IR checks on its first build (``--only power,ir``,
run ``top_ir_dense_m8``) passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 664 s
         total: 427.4 mW on the run test=workload, mode func, corner TT
   drop/VDD  pass  1.2099 % (at most 2), 8.47 mV at u_slice_0 (108.375, 59.262)
   drop/VSS  pass  1.5421 % (at most 2), 10.8 mV at u_slice_7 (315.351, 58.59)
   fail pending/*: nothing fails under the pending row tbm_top:ir: remove the row

That build's clock tree then needed the changes in the record of the top's
clock tree after the denser grid.
With the slice's own 0.804% on VDD and 0.996% on VSS, ``make ir-share``
reads 2.014% and 2.538% against 3%.
