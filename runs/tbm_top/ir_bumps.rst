Top IR with the slices at their own power
=========================================

The top's sign-off power used to count each slice copy at 49.3 mW, a figure
from the project's own check.
The slice's sign-off power run now measures 102.0 mW (run
``slice_ir_dense``), and the top takes that figure for each copy, so the
module draws about 850 mW at TT instead of 427 mW.

Sign-off models a slice copy as one load per supply pin, drawn at the middle
of the pin, which is on a vertical line through the slice's centre.
From there the current runs along the slice's M6 pin to the nearest M7 strap,
up to M8, along M8 to the nearest M9 strap that carries a bump of its rail,
and along that strap to the bump.
The segment currents of a trial on the grid of commit 58acedd showed the M8
runs carrying 6 to 7 mA each over 7 to 8 um to the bump column, which is most
of the drop at 0.401 ohm a square.

Trials
------

Each trial solved both rails on the routed top with the slices at 101.9 mW,
the top's cells at the power of its last sign-off run and the feed points
under the bumps (outside the flow, a few minutes each).
On the grid of commit 58acedd with the slices at 49.3 mW the same script read
1.24% and 1.57% against sign-off's 1.21% and 1.54%.

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
   * - grid of 58acedd, bumps as before, slices at 49.3 mW
     - 1.24%
     - 1.57%
   * - grid of 58acedd, bumps as before, slices at 101.9 mW
     -
     - 3.25%
   * - slice M6 pins at 2.16 um and M7 at half the pitch over the slices
       (commit 281b845), bumps as before (VDD columns at 9.28 + 40 i um,
       VSS at 26.08 + 40 i um)
     - 2.02%
     - 2.02%
   * - the same, VDD columns at 29.28 + 40 i um, rows at 31 + 40 j um; VSS
       columns at 26.08 + 40 i um, rows at 11 + 40 j um
     - 1.58%
     - 1.89%
   * - the same, VSS columns at 36.08 + 40 i um (the plan taken)
     - 1.58%
     - 1.82%
   * - VDD at 19.28 + 40 i and 16 + 40 j, VSS at 36.08 + 40 i and 36 + 40 j
       (opposite pads 26 um apart, as before)
     - 1.94%
     - 1.92%
   * - VDD at 29.28 + 40 i and 36 + 40 j, VSS at 6.08 + 40 i and 16 + 40 j
       (opposite pads 26 um apart)
     - 1.48%
     - 2.16%
   * - bump columns every 20 um of each rail (twice the bumps)
     - 1.13%
     - 1.62%

The drop follows the distance in x from a slice's centre to the nearest bump
column of the rail far more than the distance in y.
The slices' centres stand 206.976 um apart in x, which is not a multiple of
40 um, so one column of each rail cannot sit on both.
The plan taken keeps the bump count and the 40 um pitch, and brings one
column of each rail within 0.9 um of one slice column's centre and 7.7 um of
the other's.
It puts pads of opposite rails 21.1 um apart, centre to centre, against 26.1
um before.
Doubling the bump columns was kept as the next step, should sign-off not
pass with the same count.

Sign-off
--------

The top's power and IR checks on its final layout (commit 5e977be, the bump
plan of commit 226b267; ``signoff run signoff/tbm_top.toml --only
power,ir,levels,goals -j 4``, run ``top_signoff_power``) passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 556 s
         note: each tbm_slice counts with the 102 mW of its own run
   PASS  ir           2 of 2 items passed, 1323 s
         drop/VDD 1.4824 % (at most 2), 10.4 mV at u_slice_4 (315.351, 532.308)
         drop/VSS 1.7106 % (at most 2), 12 mV at u_slice_1 (110.096, 185.859)
   figures: power_mw=849.4

The levels item read the slice's ``PASS``; the same run failed only on the
pending row that this made unnecessary (since removed, and ``--only levels``
then passed) and on the goals, whose figures a run of four checks does not
measure.
The sum over both levels (``make ir-share``) is 2.140% on VDD and 2.294% on
VSS against 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run at 95f92b7 (slices at 49.3 mW)
     - This run (slices at 102.0 mW)
   * - power at TT
     - 427.4 mW
     - 849.4 mW
   * - top IR, VDD
     - 1.21%
     - 1.48%
   * - top IR, VSS
     - 1.54%
     - 1.71%
   * - sum with the slice, VDD and VSS
     - 2.01% and 2.54% (slice from the own check)
     - 2.14% and 2.29%
