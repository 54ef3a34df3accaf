Cell counts at first synthesis
==============================

The counts below come from ``make synth-count`` on the RTL of commit
``935936b``. Yosys maps the flat design to the kit's production cells against
the 7.51 ns period at the slow corner. The counts leave out the buffers that
ABC adds, which the floorplan removes before placement repair, and the tie
cells. The flops are still plain flops, since scan flops enter after the
floorplan. The count at ``BUTTERFLIES`` = 1 came from a scratch copy of the
lane whose default was changed there. That row holds only for the RTL of
commit ``935936b``, which still elaborated at 1.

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
   * - Lane, ``BUTTERFLIES`` = 1 (commit ``935936b`` only)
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

The lane now stops at elaboration for any ``BUTTERFLIES`` other than 2, so
``make synth-count`` no longer counts the value 1. It synthesises the same
scratch copy, fails if that copy elaborates, and checks that Yosys stopped
with the lane's message. The run on commit ``11b8183`` printed:

.. code-block:: text

   lane, BUTTERFLIES = 1: stopped at elaboration: demod_lane: BUTTERFLIES must be 2, because the schedule issues every cycle to two butterflies
   design                     cells   flops  buffers  ties  macros  cell area um2
   lane, BUTTERFLIES = 2      33659    4059     1659     2       5         467439
   top without lanes           5963    2009      489     2       4         148697

The counts at 2 and of the top are those of the present RTL, not of commit
``935936b``. The lane's count rose from 27,867 to 33,659 cells mostly with the
delay-mapped ABC script of ``3249cd9`` (``lane_backend.rst``, "Butterfly
rounding and ABC scripts"), and its area by 5.8%. It is now 2% over the
33,000 cells that the sign-off limits expect, and within the 1.5 times that
their size check allows (the sign-off run counts 35,320 with the buffers). On the RTL before the stop was added, the same target failed
with ``synth-count: the lane elaborated at BUTTERFLIES = 1``.
