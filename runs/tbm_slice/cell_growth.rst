Slice cell growth from synthesis to routing
===========================================

The slice grows from 53,498 synthesized cells to 73,615 routed cells on the
layout of commit 91fac32.
``make cell-classes`` counts the final DEF by class, with the rule given in
the top's record of the same name.
The slice's 73,615 counts its 3,492 taps and end cells, where the top's
75,071 leaves its 11,764 out.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Share of 73,615
   * - logic (synthesized cells still in place)
     - 51,482
     - 69.9%
   * - hold cells
     - 9,837
     - 13.4%
   * - repair buffers and inverters
     - 5,410
     - 7.3%
   * - taps and end cells
     - 3,492
     - 4.7%
   * - repair's remapped gates
     - 1,547
     - 2.1%
   * - clock tree
     - 1,254
     - 1.7%
   * - tie cells
     - 593
     - 0.8%
   * - memories (not counted)
     - 10
     -
   * - fillers (not counted)
     - 210,011
     -

Of the 53,498 synthesized cells, 2,016 were replaced by repair.
Hold cells are the largest added class: 8,533 after the clock tree, 1,098
after global routing and 206 delay cells in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Path
     - Hold cells
   * - scan chain hops, ``QN`` to the next register's ``SI``
     - 4,690
   * - ``frame_data`` to ``u_decoder.input_word``
     - 2,657
   * - into logic ahead of a register or a memory
     - 2,318
   * - other paths
     - 172

The frame inputs carry a minimum input delay of -20 ps from the port
budgets, so every ``frame_data`` bit needs hold delay at the slice's input
register.
The scan hops are the same case as at the top: the repair applies its
derates along the whole clock path, and neighbouring registers have no logic
between them.

Final layout
------------

On the slice of commit 5a62059, with its denser power grid and the budgets
measured on the routed top, ``make cell-classes`` counts:

.. code-block:: text

   logic                                52313
   repair buffers and inverters          6158
   hold cells                            9205
   clock tree                            1301
   repair's remapped gates                760
   tie cells                              593
   taps and end cells                   3492
   cells with taps and end cells        73822

Hold cells stay the largest added class.
