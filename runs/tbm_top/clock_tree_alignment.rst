Top clock tree after the denser grid
====================================

The top was rebuilt with M8 straps of 2.0 um at a pitch of 6.4 um and M9
straps at 10 um, for IR drop (``top_ir_dense_m8``).
Nothing in the grid touches the signal layers, but the tree came out about
100 ps longer than in the previous builds (latency 515.9 to 910.3 ps at the
tree step, against 416.8 to 798.9 ps for the same placement flow on the old
grid), and flat timing failed twice:

.. code-block:: text

   run           setup WNS        TNS   hold WNS
   func_ss            26.8        0.0       26.3
   func_ff           235.0        0.0      -12.7
   run          registers  top mean slice mean  earliest    latest    skew
   func_ss         167780     811.4      783.7     738.9     859.6   120.8
   func_ff         167780     495.6      461.5     429.7     526.0    96.3

Skew
----

The clk pin of slice 2 arrived about 78 ps after those of the other seven
copies at SS.
The trunk net that feeds its leaf buffer (``clknet_4_1_0_clk``, three
sinks) was routed over 237 um, mostly as short M5 and M6 jogs along the
crowded band at y = 346 um, and its driver's stage took 125 ps against
53 ps for the same stage toward slice 1.
The ECO stage now evens out the routed tree before its timing repair, by
the router's own tree repair (``even_routed_tree`` in the router settings).
On the same placement that took the skew to 86.7 ps.

Hold at the record stream's ready input
---------------------------------------

The port budgets count from the register nearest the mean clock arrival.
Flat, that mean takes in the slices' 153,000 registers, so it follows the
slices, and the top's own registers sat 28 to 34 ps behind them (35 to
45 ps without slice 2).
Every input path then loses that much hold.
Only ``rec_tready`` failed, into the record merge's registers
(``records_sent[0]``, ``skid_valid``, ``skid_two``, ``main_valid`` and
``main_two``):

.. code-block:: text

   0.0  417.2 v input external delay
   ...
        515.4   data arrival time
        526.5   clock network delay (propagated), records_sent[0]/CLK
        -20.7   slack (VIOLATED)

Moving the clk ports' min delays by 30 ps while hold is repaired did not
help this input.
The repair left ``records_sent[0]`` exactly where it was (8.1 ps on the
top's own timing, -21.9 ps against the moved delay), because the same
input also reaches the merge's clock-gate enables, whose setup has only
18.8 ps in hand.

The tree builder spends skew on data paths unless told otherwise, and it
had held the top's registers behind the slices' on purpose.
Built without looking at data paths (``-no_timing``), the tree keeps the two
levels within 19 to 25 ps of each other, and flat timing passes:

.. list-table::
   :header-rows: 1

   * - Build
     - Top WNS / hold
     - Flat setup / hold
     - Flat skew at SS
     - Top mean less slice mean (SS, FF)
   * - denser grid, tree on data paths (``top_m8_dense``)
     - +2.4 / +15.8 ps
     - +26.8 / -12.7 ps
     - 120.8 ps
     - 27.7, 34.1 ps
   * - with the routed-tree repair (``top_tree_evened``)
     - +14.3 / +8.1 ps
     - +1.8 / -20.7 ps
     - 86.7 ps
     - 30.3, 35.5 ps
   * - tree without data paths (``top_tree_no_timing``, commit 95f92b7)
     - +9.9 / +18.8 ps
     - +20.8 / +2.2 ps
     - 80.3 ps
     - 24.7, 18.7 ps

The worst flat hold is still ``rec_tready`` into ``skid_two`` (+2.2 ps at
FF), which is thin.
The 30 ps of port hold margin stays in the flow; no build without it was made
on the tree of commit 95f92b7, so its effect there is not measured.
A tree that aims at the slices' mean register arrival, rather than at the
insertion delay in their timing views, would remove the gap; the tree
builder has no such setting, and it was not tried.
