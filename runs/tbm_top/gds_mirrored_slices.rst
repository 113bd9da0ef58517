Top GDS: the mirrored slice rows
================================

The whole sign-off run of the top (commit dda7413, the slice's views of
00:20) failed LVS before tracing any connection:

.. code-block:: text

   FAIL  lvs   1 of 3 items passed, 2300 s
     fail gds/cells: 9 cells differ between the GDS and the database:
     tbm_slice is not drawn as in its library, u_slice_2 (tbm_slice) is not at
     its place in the GDS, u_slice_3 (tbm_slice) is not at its place in the GDS ...

The merge read the DEF with every macro as an empty placeholder cell, so
KLayout had no outline to mirror the row 3 and row 4 slices (orientation FS)
about, and placed them one slice height too low (``m0 10.176,350.19`` where
the DEF's FS origin at y = 350.19 um needs ``m0 10.176,463.86``).
The cell itself differed too, because the slice was routed again after the
top took its views, and sign-off holds the copy in the top's GDS to the
slice's current GDS.

The merge now reads the DEF with the LEF outlines, which place every
instance, clears those cells and then reads the layouts over them.
The slices of the rebuilt top stand at y = 463.86 and 589.68 um in the GDS,
as in the DEF.
LVS was not run again on it before the hand-off.
