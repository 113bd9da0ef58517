Top cell growth from synthesis to routing
=========================================

The top grows from 37,814 synthesized cells to 75,071 routed cells on the
layout of commit 58acedd.
``make cell-classes`` counts the final DEF by class with
``scripts/cell_classes.py`` and writes ``reports/cell_classes.rpt`` for each
level.

The class of a cell is decided in this order:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - taps and end cells, fillers, blocks and macros
     - the master's LEF class (``CORE WELLTAP``, ``ENDCAP``, ``CORE SPACER``,
       ``BLOCK``), or a master named ``TAPCELL``, ``FILLER`` or ``DECAP``
   * - hold cells
     - instance ``holdN`` or ``eco_holdN``
   * - clock tree
     - instance ``clkbuf_*``, ``clkloadN``, ``slice_clock_delayN`` or ``clone_N*`` (cloned clock
       gates)
   * - logic
     - an instance name of the synthesized netlist, scan-swapped registers
       included
   * - repair buffers and inverters
     - instance ``rebufferN``, ``load_slewN``, ``wireN``, ``bufN``,
       ``inputN``, ``outputN``, ``splitN``, ``max_lengthN``, ``max_capN`` or
       ``clkgate_enableN``, whose master must be a buffer, inverter or delay
       cell
   * - repair's remapped gates
     - instance ``remapN``
   * - tie cells
     - master ``TIEHI`` or ``TIELO``

Any other cell stops the count with an error (``make cell-classes-test``).
The top's final report leaves out taps, end cells, fillers and blocks,
which gives 75,071.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Share of 75,071
   * - logic (synthesized cells still in place)
     - 36,393
     - 48.5%
   * - hold cells
     - 23,409
     - 31.2%
   * - repair buffers and inverters
     - 13,044
     - 17.4%
   * - clock tree
     - 989
     - 1.3%
   * - repair's remapped gates
     - 856
     - 1.1%
   * - tie cells
     - 380
     - 0.5%
   * - taps and end cells (not counted)
     - 11,764
     -
   * - fillers (not counted)
     - 1,623,183
     -

Of the 37,814 synthesized cells, 1,421 were replaced by repair.
Hold cells are the largest added class.
The stage logs account for them: 10,046 inserted after the clock tree (8,592
endpoints under the margin), 4,544 after global routing and 8,881 in the ECO
stage for 295 endpoints, 23,471 in all.

Where the hold cells sit
------------------------

The script follows each hold cell back through buffers, inverters and other
hold cells to the first other driver, and forward to the first other load.

.. code-block:: text

   hold cells from                              to                                             cells
   register u_capture_*.g_entry.value QN        register u_capture_*.g_entry.value SI           4659
   register u_frame_trunk.g_feed.feed_frame QN  register u_frame_trunk.g_feed.feed_frame SI     2459
   register u_record_merge.g_leaf.g_place.value QN register u_record_merge.g_leaf.g_place.value SI    2292
   port cap0_frame                              register u_capture_*.capture_frame D            1774
   register u_record_merge.g_pair.u_node.g_place.value QN register u_record_merge.g_pair.u_node.g_place.value SI    1764
   port cap1_frame                              register u_capture_*.capture_frame D            1727
   logic gate                                   register u_router.trunk_frame_* D               1468
   logic gate                                   register u_capture_*.g_entry.value D            1174

.. list-table::
   :header-rows: 1

   * - Path
     - Hold cells
   * - scan chain hops, one register's ``QN`` to the next one's ``SI``
     - 9,953
   * - into logic ahead of a register
     - 7,018
   * - capture inputs, ``cap0_frame`` and ``cap1_frame`` to the capture
       registers
     - 3,501
   * - other paths to a register's ``D``
     - 2,937

So most hold cells are not on the capture inputs.
The largest group is the scan hops between neighbouring registers of the
capture FIFOs, the feed registers and the record merge, which have no logic
between the registers.
The router's repair sessions state that they apply the early and late 5%
derates along the whole clock path without common-path credit (``LPN-0015``),
and the top's registers sit a mean of 443 ps (FF) to 761 ps (SS) down the tree
by the flat timing's count, so two neighbours on the same branch still read
tens of picoseconds of skew.
That reading of the cause was not tested by a repair run with common-path
credit.

The capture inputs keep their minimum input delay of 0 ps.
The interface document gives the array no hold time after the clock edge,
and 0 ps lets the frame change at that edge at the west edge, so the array
carries no hold requirement.
On this layout that costs 3,501 hold cells, 4.7% of the routed cells; a
stated hold time of the array after the edge would remove part of them.
The locked port budgets and the constraints are unchanged.

Not checked: which hold cells could go without losing hold slack at
sign-off (the ECO stage's repair still ended at -12.9 ps by its own count,
with 30 ps more hold asked at the ``clk`` ports, while sign-off reads
+16.2 ps).

Final layout
------------

On the top of commit 5e977be, with the rebuilt slice, ``make cell-classes``
counts (the buffers ahead of the slices' clock pins count as clock tree):

.. code-block:: text

   logic                                36408
   repair buffers and inverters         13284
   hold cells                           23182
   clock tree                            1013
   repair's remapped gates                866
   tie cells                              380
   cells                                75133
   taps and end cells                   11764  (left out above)

Hold cells stay the largest added class, as above.
