Slice power grid for sign-off IR
================================

With the macro power list corrected in the slice's limits, the sign-off power
and IR checks ran on the slice for the first time (``signoff run
signoff/tbm_slice.toml --only power,ir -j 8``, run ``slice_ir_first``, on the
layout of commit 2d99d41).
Power passed and IR did not:

.. code-block:: text

   PASS  power   4 of 4 items passed, 377 s
   OPEN  ir      0 of 2 items passed, 618 s
         fail drop/VDD: 1.8244 % (at most 1), 12.8 mV at g_engine[0].u_engine.u_ucode.u_macro (57.459, 39.84)
         fail drop/VSS: 2.0574 % (at most 1), 14.4 mV at g_engine[1].u_engine.u_ucode.u_macro (145.155, 39.456)
   figures: power_mw=101.88

The slice draws 101.9 mW at TT, not the 49.3 mW that the top had assumed.
Of that, 88.2 mW is in the ten macros: their Liberty views charge 1.345 pJ on
each edge of each clock pin, 5.8 mW for a 128x64 register file clocked every
cycle, and sign-off adds the specification's 4 mW (2 mW for a 64x28 store)
on top of it.
The cells draw 13.7 mW.

Cause
-----

The average drop over the slice was 0.39 mV, so the grid as a whole was not
short of metal.
The worst drop sat on the macros, the microcode stores first.
The segment currents of the sign-off run showed where it built up: each M4
supply bar of a macro met an M5 strap of 0.12 um through a single V4 cut
(11.8 ohm) at most every 4.32 um, and the M5 straps fed one or two M6 straps
of 0.288 um over the macro, which carried the current up to 7.4 um sideways to
the next landing of the top's M7 straps.
A 64x28 store (14.6 x 6.0 um, 7 mA on VSS) lost about 9 mV in its cuts and
bars and the rest along M6.

Trials
------

Each trial rebuilt the grid on the routed slice with signal wiring removed,
loaded every instance with sign-off's power from the run above, and solved
both rails fed at the landings (outside the flow, about three minutes each).
The trials read higher than sign-off on the same grid (2.65% against 1.82% on
VDD, 2.28% against 2.06% on VSS), so they served to rank changes.

.. list-table::
   :header-rows: 1

   * - Grid change
     - VDD
     - VSS
   * - none (the layout above)
     - 2.65%
     - 2.28%
   * - M5 straps of 0.216 um at 0.864 um over the macros
     - 1.18%
     - 2.19%
   * - M6 straps at 2.16 um instead of 4.32 um
     - 1.59%
     - 1.59%
   * - both
     - 0.93%
     - 1.19%
   * - both, M6 straps of 0.416 um
     - 0.76%
     - 1.05%
   * - both, and landings every 7.392 um (M7 straps at half the pitch over the slices)
     - 0.68%
     - 0.86%
   * - landings every 7.392 um with M6 at 4.32 um
     - 0.88%
     - 1.59%

Fix
---

The first layout with M6 straps of 0.416 um at 2.16 um and core M5 straps at
2.16 um closed the grid but lost setup: the M6 routing resource fell by 40%,
global routing moved wires down to M2 to M4, and the slice ended at -51.1 ps
(``slice_wide_m6``).
The layout that went into the flow keeps M6 straps of 0.288 um, at 2.16 um,
keeps the core M5 straps at 4.32 um, and adds M5 straps of 0.216 um at
0.864 um over every macro with their own cuts to M4 and M6.
The top's M7 straps stand at half the pitch (7.392 um) over each slice, so the
slice is fed every 7.4 um along each of its 52 M6 pins a rail.
The feed points in the slice's sign-off configuration are now written from
the routed top's landings (``make slice-sources``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2d99d41)
     - After
   * - sign-off IR, VDD
     - 1.82%
     - 0.66%
   * - sign-off IR, VSS
     - 2.06%
     - 0.58%
   * - setup at SS (flow's final report)
     - +61.2 ps
     - +31.4 ps
   * - hold at FF (flow's final report)
     - +10.0 ps
     - +10.0 ps
   * - routed cells
     - 73,615
     - 73,822

The "after" IR figures come from run ``slice_ir_dense`` (``--only
power,ir``), whose feed points missed the first landing column of each rail
(1,352 and 1,354 points against the 1,404 and 1,406 of the final
configuration); the slice's whole run below is fed at every landing.

Macro vias and the M4 width rule
--------------------------------

The top's whole run on the layout of commit 5e977be failed DRC at the
slices' macros (M4.W.3 and M4.S.2, ``runs/tbm_top/signoff.rst``).
The slice's DEF of commit 5a62059 showed the cause:

* every via between a macro's M4 supply bar and an M5 macro strap was
  ``via4_5_216_96_2_1_250_58`` (two rows of 216 x 24 nm cuts, 6,788 in the
  slice), whose M4 landing fills the bar's full 96 nm, and an M4 shape of
  96 nm height is an even multiple of M4's 24 nm minimum width, which
  M4.W.3 forbids (the fake macros have no layout of their own, so the
  landing is the only M4 drawn there);
* at an offset of 0.432 um and a pitch of 0.864 um the last strap over each
  macro reached 4 nm past the end of the bars, where pdngen cut the landing
  at the bar's end (``VIA45_1_3_58_58``, 350 in the slice), 24 nm from the
  macro's signal pins on the pin edge (M4.S.2, 40 nm).

The mend (commit 936ede3) keeps the strap width and pitch and changes two
things:

* one row of cuts (``add_pdn_connect -max_rows 1``), with the cut's M4
  enclosure set after pdngen so that each landing is 80 nm tall, inside the
  bar (the flow stops if pdngen made a via of that rule with more rows);
* a strap offset of 0.3 um, which keeps every strap at least 0.14 um inside
  the bars' ends for macros drawn N and FN.

The slice's DEF then holds two via definitions of the wide rule, both with a
28 nm enclosure, so 80 nm landings (``via4_5_216_96_1_1_250_58`` keeps the
name that pdngen gave it, 7,138 uses, and ``via4_5_216_80_1_1_250_58``, 36),
and no generated via on the bars.
Sign-off on that layout (``--only power,ir``, run ``slice_macro_vias``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (5a62059)
     - After (936ede3)
   * - sign-off IR, VDD
     - 0.658%
     - 0.657%
   * - sign-off IR, VSS
     - 0.584%
     - 0.638%
   * - sign-off power
     - 102.0 mW
     - 102.3 mW
   * - setup at SS (flow's final report)
     - +31.4 ps
     - +6.4 ps
   * - hold at FF (flow's final report)
     - +10.0 ps
     - +9.9 ps

Half the cuts at the macros cost 0.05 points on VSS.
The setup loss is routing around the moved straps on the engines' W-done
skip paths (``u_id_table`` read data into ``u_wdone.w_skip``), which the
next build, with the widened frame budget, brought back to +15.2 ps.
