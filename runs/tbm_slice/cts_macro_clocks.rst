Slice clock tree: macro clock pins and hold margin
==================================================

The first clock tree of the slice took the macros' clock pins off ``clk``
before the tree was built and hung each on the nearest ungated leaf net
afterwards, with a hold margin of 15 ps at SS and FF.
That run reached global routing and stopped in detailed routing.

The leaf nets could not carry the macros' clock pins.
The ID table of engine 0 was clocked at 490.7 ps with a clock slew of
176.5 ps, while the registers that it feeds were clocked at 346.9 ps, so the
ID-table read to ``u_wdone.w_skip`` lost 144 ps to skew:

.. code-block:: text

   490.7  490.7   clock network delay (propagated)
   176.5    0.0  490.7 ^ g_engine[0].u_engine.g_table128.u_id_table.u_macro/rclk
   ...
   346.9 1299.3   clock network delay (propagated)
   -66.4   slack (VIOLATED)

A trial tree with the macros left on the net showed that the tree builder
balances them with the registers: their clock pins arrived at 404.9 to
423.2 ps against a register mean of 417.8 ps, with slews of 44 to 46 ps.
The macros therefore stay on the tree.

The 15 ps hold margin put 8,144 endpoints into hold repair and 12,941 hold
buffers into the slice, until the repair reached its buffer limit.
At FF only 1,420 endpoints missed hold at all, 514 of them by under 20 ps.
The largest group is the frame input register, whose data comes straight
from the pins: the top may deliver it 20 ps before the slice's mean clock
arrival, and those registers are clocked about 33 ps after the mean at FF.
The margin was lowered to 5 ps.

Detailed routing stopped on DRT-0073: 1,344 macro pins lay between the M4
tracks, because the macros stood on the 0.27 um row grid and the M4 tracks
are 0.048 um apart.
The floorplan now puts every macro origin on a 0.432 x 2.16 um grid (the
common grid of sites, rows and M4 and M5 tracks) and stops if any macro pin
is off the M4 tracks.
That guard was seen to fail with the old 0.054 x 0.27 um grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after the tree (SS)
     - Setup WNS, TNS at global route (SS)
     - Hold WNS (FF)
     - Hold buffers (tree, global route)
     - Utilization
   * - macros off the tree, margin 15 ps
     - -35.4 ps
     - -66.4 ps, -32.8 ns
     - +15.0 ps
     - 12,941, not recorded
     - 72%
   * - macros on the tree, margin 5 ps
     - -2.6 ps
     - -14.3 ps, -1.77 ns
     - +6.9 ps
     - 7,741, 1,028
     - 71%

In the second run the worst setup paths at global route were no longer in
the engines.
They ran from ``scan_en`` to the scan enables of ``ring_clk`` registers,
which the flow's SDC timed with the frame inputs' 360 ps budget through the
one-period bound on ``clk`` to ``ring_clk`` crossings.
``scan_en`` only changes while the clocks run at the shift period, so the
flow now gives it no late budget.
The worst ``clk`` path was -0.4 ps, from ``u_wdone.queue_row`` to
``u_wdone.w_skip`` in engine 0.
