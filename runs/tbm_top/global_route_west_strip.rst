Top global route: the west strip
================================

The first global routes of the top ended with overflow on the west edge, on
either side of the band:

.. code-block:: text

   Total     18150839    2405129    13.25%    1 /  2 / 16
   GRT-9011 Tightest area (3.4, 238.3) (5.7, 240.5) um: 142% of what detailed
            routing can fill; 2.5% of the die is above 100%.

All 49 crowded gcells lay at x 0 to 12 um, at y 200 to 240 and 340 to
390 um, where the capture pins beside rows 2 and 3 turn towards the band.
The 10 um west strip had rows along its whole height, and 9,797 cells stood
in it beside the slices: 1,072 capture FIFO entries, 377 capture registers,
351 trunk registers, 1,446 hold cells and the logic between them.
The global placer had spread the capture FIFOs along the pins, which span
300 um against a band of 107 um.

The floorplan now cuts the rows in the west strip beside the four slice rows,
so the strip carries only the ports' wires and the capture logic stays in the
band.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow at the end of global routing
   * - rows in the strip, buffers for hold
     - 33
   * - rows in the strip, delay cells for hold
     - 16
   * - no rows in the strip beside the slices
     - 0

The timing that these global-route stages printed is not comparable: they
read the SDC without the built tree, so their clocks were ideal.
The record of the first extraction tells how that was found and mended.
