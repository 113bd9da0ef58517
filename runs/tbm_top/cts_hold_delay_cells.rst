Top clock tree: hold at the capture inputs
==========================================

The first clock tree of the top, repaired with setup at SS and hold at SS and
FF and a hold margin of 10 ps, added 11,411 hold buffers to the 47,893 cells
of the placed top.
With the margin at 0 it still added 10,654.
The slices entered as a stand-in timing view, written from the placed slice
after a trial tree, so every figure here is an estimate.

Before repair, 1,797 ends missed hold at FF, 958 of them capture registers
fed straight from the ``cap*_frame`` pins.
Their budget has no minimum input delay, and it counts from a register at the
mean arrival, while the capture registers sit behind the capture port's clock
gate:

.. code-block:: text

   410.8 ^ u_router.trunk_frame_1[180]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   413.5   data arrival time
   486.1 ^ u_capture_1.capture_frame[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   502.1   data required time
   -88.7   slack (VIOLATED)

At SS both registers are clocked at 760 ps, within 5 ps of each other.
At FF the early reading of the reference register's path and the late
reading of the capture register's path differ by the 5% derates on about
450 ps of tree, and the port's own reference earns no credit for the common
part.
Each capture input therefore needs up to 90 ps of delay at FF, which took six
to nine ``BUFx2`` cells each, and these stood along the west strip beside the
pins.

The platform bars every ``xp`` size, the ``HB`` delay cells among them.
Hold repair now gets ``HB1xp67`` to ``HB4xp67`` back, and the margin is 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - Setup WNS at SS after the tree
     - Hold WNS at SS, FF
   * - margin 10 ps, buffers only
     - 11,411
     - -188.3 ps
     - +13.8 ps, +4.5 ps
   * - margin 0, buffers only
     - 10,654
     - -182.7 ps
     - +6.7 ps, +0.4 ps
   * - margin 0, delay cells
     - 4,936
     - -185.0 ps
     - +11.0 ps, +5.4 ps

The setup misses after the tree are the scan outputs, timed at the
functional period through the stand-in view's clock-to-``scan_out`` arc of
about 950 ps.
A shorter tree would cut the hold need itself, because the derates act on its
whole length, but the top's registers must meet the slices' registers, which
sit one slice insertion delay behind the slices' clock pins.
