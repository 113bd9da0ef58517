Slice detailed routing: macro pin edges
=======================================

With the macros on the M4 track grid, ``scan_en`` timed only for hold in the
layout's repairs and a buffer on every port, the slice met setup at global
routing and routed in about three minutes, but the router stopped with 190
violations after four rounds whose count no longer fell:

.. code-block:: text

   Violations left: 79 Metal Spacing on M4, 47 Short on M4, 29 Lef58EolKeepOut on M4,
   10 Lef58EolKeepOut on M5, 6 Cut Spacing on V5, 6 Lef58SpacingEndOfLine on M5,
   5 Short on M6, 3 Metal Spacing on M5.

All of them lay between x = 55 and 60 um and y = 0 and 40 um, along the west
edge of engine 0's signature store, whose pins occupy every M4 track of that
edge.
Global routing had named the same place as the tightest (124% of what
detailed routing can fill, at 55.9, 37.6 um), where the corner of the
microcode store above leaves the channel narrowest.
Engine 1, with the same macros a few tracks further from its microcode
store, routed clean.

The floorplan now keeps a 2 um strip along the pin edge of every macro free
of cells (a soft blockage, because the rows' end caps stand in it), so that
wires can leave the pins on M4 before they turn.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (SS)
     - Hold WNS (FF)
     - Overflow
     - Cell area
   * - clock tree
     - -6.6 ps, -23.2 ps
     - +6.3 ps
     -
     - 15,196 um2 (69%)
   * - global route, repaired
     - +0.5 ps, 0
     - +7.7 ps
     - 0
     - 15,434 um2 (71%)
   * - detailed route
     -
     -
     -
     - 190 violations

The strip did not cure it.
In the next run (with 3,000 more cells from the engine's RTL, 55,521
synthesized, and 70% utilization after the tree) the router left 1,283
violations, now along the west pin edge of every unmirrored macro: both
signature stores and both record buffers.
The mirrored macros, whose pins are on their east edge, stayed clean.

.. code-block:: text

   Violations left: 619 Metal Spacing on M4, 287 Short on M4, 186 Lef58EolKeepOut on M4,
   64 Lef58EolKeepOut on M5, 24 DeadEnd, 24 Lef58SpacingEndOfLine on M5, 21 Cut Spacing on V5,
   15 Metal Spacing on M5.

The markers show the cause: V5 cuts of neighbouring nets 64 nm apart at
x = 188.784 um, the pin edge of a record buffer.
The macros' obstructions stop at M4, and with the macro origin on the
0.432 um grid every west-edge pin lies exactly under an M5 track, so the
router reached each pin by a stack of vias from M6 and M5 straight down,
and the stacks of neighbouring pins collided.
The east-edge pins of the mirrored macros lie 16 nm off the M5 tracks and
were reached along M4.
The unmirrored macros now stand 32 nm east of the grid, so that their pins
lie off the M5 tracks too, while still on the M4 tracks.

With the shift the router closed: 7,341 violations after the first pass,
then 2,128, 990, 540, 302, 2 and none.
The extracted layout met setup with 11.4 ps to spare at SS but missed hold
at both corners, by 21.5 ps at SS and 29.0 ps at FF on 40 endpoints, which
the estimates at global routing had met by 5.7 ps:

.. code-block:: text

   ss setup_wns_ps 11.4 tns_ps 0.0 hold_wns_ps -21.5
   ff setup_wns_ps 218.1 tns_ps 0.0 hold_wns_ps -29.0

Half of them were the context stores' write data, whose clock pins arrived
42 ps after the registers that feed them once the clock wires were
extracted, and the other half the ring inputs, which reach the ring node's
registers through one buffer and one gate.
A repair stage on the routed layout now extracts it, repairs hold with a
10 ps margin at SS and FF, and routes again only the nets whose pins
changed.
