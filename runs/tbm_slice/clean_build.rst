Clean build of the slice
========================

The landing checks build every level from an empty build folder.
The first such build of the slice (commit 9b050d2) ended with 349 router
violations, every one of them within 0.2 um of x = 56.2 um, the west pin edge
of engine 0's signature store:

.. code-block:: text

   violation type: Cut Short
       srcs: net:_019532_ net:_019534_
       bbox = (56.1600, 5.6320) - (56.1840, 5.6640) on Layer V5
   violation type: Metal Spacing      135
   violation type: Short              107
   violation type: Lef58EolKeepOut     69

The macro stood at x = 56.160 um, on an M5 track.
The layouts built in the working folder had it at 56.192 um, because the
shift of the unmirrored macros 32 nm off the M5 tracks (see the run record on
the macro pin edge) was in the floorplan script there but had not been
committed.
With the shift committed (77b8200) the clean build routed without a
violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Hold WNS at FF
     - Router violations
   * - 9b050d2, clean
     - +60.1 ps
     - +9.9 ps
     - 349
   * - 77b8200, clean
     - +51.5 ps
     - +10.0 ps
     - 0

The same build also counted the report's lines as violations (1,047 for the
349); the flow check now counts the violations themselves.
