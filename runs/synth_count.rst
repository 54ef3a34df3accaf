Cell counts at first synthesis
==============================

The counts below come from ``make synth-count`` on the RTL of commit
``935936b``. Yosys maps the flat design to the kit's production cells against
the 7.51 ns period at the slow corner. The counts leave out the buffers that
ABC adds, which the floorplan removes before placement repair, and the tie
cells. The flops are still plain flops, since scan flops enter after the
floorplan. The count at ``BUTTERFLIES`` = 1 comes from a scratch copy of the
lane whose default was changed there.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Flops
     - ABC buffers
     - Macros
     - Cell area (um2)
   * - Lane, ``BUTTERFLIES`` = 2
     - 27,867
     - 3,905
     - 1,681
     - 5
     - 441,758
   * - Lane, ``BUTTERFLIES`` = 1
     - 14,501
     - 2,583
     - 793
     - 3
     - 255,872
   * - Top without lanes
     - 5,834
     - 1,971
     - 474
     - 4 lanes
     - 144,474

The specification's planned sizes are about 16,500 cells a lane and 12,500
at the top, so the lane stands at 169% of its plan and the top at 47%. The
sign-off limits expect 33,000 and 25,000 synthesised cells (the ``cells``
setting, of which the size check allows 1.5 times), so the lane stands at 84%
of that figure and the top at 23%. With one butterfly the
lane keeps two banks and the table, and holds about half the cells.
