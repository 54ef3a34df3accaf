Clock trees of release 1.1
==========================

Release 1.0's sign-off power table (lane 72.12 mW at the typical corner and
the top bench's workload) put 25.99 mW of the lane into its clock tree. The
tree builder had only ``sg13g2_buf_8`` and ``sg13g2_buf_16`` to choose from
and characterised its wire segments with the stronger one, so the lane's tree
was 13 levels of ``buf_16`` from the port to every leaf, most of them driving
one or two loads. It also added 160 dummy loads (49 ``buf_16``, 18 ``buf_8``
and 93 inverters) to balance its levels, and every leaf was a ``buf_16`` with
at most eight registers.

Change
------

- The tree takes ``sg13g2_buf_2`` to ``sg13g2_buf_16`` (the kit's clock cell
  list, ``flow/scripts/tech_setup.py``), with ``buf_2`` leaves, no dummy
  loads, and the root on ``buf_16``.
- Nets that the builder leaves over the fanout limit of 8 are split among
  buffers of their own (``split_clock_fanout``). The first net of five small
  gated trees had 16 loads in the first gated build.
- Every builder buffer is then sized from what it drives
  (``size_clock_tree`` in ``flow/scripts/clock_sizing.tcl``). Each leaf takes
  the smallest buffer that keeps its registers' clock pins within 0.13 ns at
  the slow corner, and each level above the leaves takes one size, the
  smallest with which every net of the level stays within 0.20 ns, so that
  its branches stay balanced.
- The top's tree below its H gets the same options and sizing, for ``clk``
  and ``pclk``.

A first sizing pass that sized every buffer on its own took the lane's
trunk down to ``buf_2`` and spread the registers' latency over 1.12 ns,
against 0.39 ns for the builder's own sizes. Sizing a level at a time kept
the spread at 0.40 to 0.45 ns. The first version of that pass read slews
on nets whose parasitics ``replace_cell`` had dropped and measured ideal
clocks, so it re-estimates after each change and propagates the clock first.

Trials on the lane
------------------

Each trial ran the lane from synthesis to final and then
``signoff run signoff/demod_lane.toml --only power,timing``. The last column
is the clean ``make signoff`` of ``0a28e3d`` (its lane figures from the
``--record`` run on that build, ``flow/scripts/tree_levels.tcl`` for the
levels).

.. list-table::
   :header-rows: 1

   * - Lane
     - Release 1.0 (``513a607``)
     - Tree only (``36015da``)
     - Tree and gating (``29344ff``)
     - Release 1.1 build (``0a28e3d``)
   * - Levels, port to leaf
     - 13 buffers
     - 5 buffers
     - up to 14 cells, gates included
     - up to 13 cells, gates included
   * - Leaves
     - 548 ``buf_16``
     - 501 ``buf_2``, 47 ``buf_4``
     - 744: 655 ``buf_2``, 82 ``buf_4``, 7 ``buf_8``
     - 738: 367 ``buf_2``, 358 ``buf_4``, 12 ``buf_8``, 1 ``buf_16``
   * - Trunk
     - 270 ``buf_16``, 160 dummy loads
     - 128 ``buf_8``, 21 ``buf_16``
     - mixed, with the builder's balancing chains
     - 229 buffers, 100 of them ``buf_16``, and 42 gates
   * - Clock power
     - 25.99 mW
     - 9.47 mW
     - 6.78 mW
     - 7.25 mW
   * - Lane power
     - 72.12 mW
     - 55.17 mW
     - 43.85 mW
     - 44.98 mW
   * - Clock latency, skew (sign-off)
     - 1.786, 0.551 ns
     - 1.191, 0.492 ns
     - 2.067, 0.673 ns
     - 2.029, 0.838 ns
   * - Setup, hold (sign-off)
     - +0.276, +0.061 ns
     - +0.269, +0.072 ns
     - +0.282, +0.028 ns
     - +0.243, +0.061 ns

The gated trial failed two sign-off items. Five gated trees' first nets
drove 16 loads (``fanout``), and one register's clock pin reached 154 ps at
the typical corner (``clocks``, limit 150 ps) with leaves sized to 0.16 ns
at the slow corner. Both led to the fanout split and the 0.13 ns leaf limit
above.

With clock gates, the builder balances each gated tree against the free
registers by chains of delay buffers, which raised the lane's mean latency
from 1.19 to about 2.1 ns. The top's spine chains grow to match (21 buffers
instead of 18 at release 1.0). Those chains were left as the builder makes
them.

The placer sets each clock gate by its registers, since the gate's output
net pulls it there: on the gated trial lane the 42 gates lie on average
39 um (Manhattan) from the centre of the registers that they clock, the
farthest 162 um (the scan's pair registers, 74 of them spread along the
datapath band).

The build of ``0a28e3d`` still failed the lane's ``clocks`` check: two
registers (``bank_read_address[14]`` among them) read 215.58 ps at the
typical corner. The tree builder had hung them on a trunk net of buffers,
which the sizing holds to the trunk's 0.20 ns, and that net runs about
600 um. Commit ``65d6e6e`` gives such registers a leaf buffer of their own
(15 on that build's placement). Rerun on the same placement, the clock-tree
stage then estimates 87 ps at worst at the typical corner instead of 128 ps,
and the slow corner's latency spread falls from 0.86 to 0.73 ns. That
commit has not been run to sign-off.

Release build (``d32490a``)
---------------------------

The clean ``make signoff`` of ``d32490a`` carries ``65d6e6e`` and one more
change: the lane's clock nets route from Metal3 up (``min_clock_layer`` in
``flow/demod_lane/settings.tcl``). On the build of ``0a28e3d`` a trunk net
reached ``u_report.entry[0]``'s clock pin over about 260 um of Metal2, at an
antenna ratio of 220.51 against 200. The repair's rounds placed six diodes
beside that register, but the router joined each of them to the net through
Metal3, so none counted at Metal2. The figures below are from the sign-off
run of that build (``clocks``, ``power``), the clock-tree stage's log and
``flow/scripts/tree_levels.tcl`` on the final database.

.. list-table::
   :header-rows: 1

   * - Lane
     - Build of ``0a28e3d``
     - Build of ``d32490a``
   * - Levels, port to leaf
     - up to 13 cells, gates included
     - up to 13 cells, gates included
   * - Leaves
     - 738: 367 ``buf_2``, 358 ``buf_4``, 12 ``buf_8``, 1 ``buf_16``
     - 753: 380 ``buf_2``, 358 ``buf_4``, 14 ``buf_8``, 1 ``buf_16``; 15 of
       them for registers that the builder had hung on nets of buffers
   * - Worst register clock pin, typical corner (limit 150 ps)
     - 215.58 ps, 2 pins over
     - 93.5 ps, none over
   * - Antenna breaks
     - 1 (a clock net on Metal2)
     - none
   * - Clock power (``clock_power_mw``)
     - 7.25 mW
     - 7.23 mW
   * - Lane power
     - 44.98 mW
     - 44.96 mW
   * - Clock latency, skew (sign-off)
     - 2.029, 0.838 ns
     - 1.967, 0.756 ns
   * - Setup, hold (sign-off)
     - +0.243, +0.061 ns
     - +0.260, +0.063 ns

The top
-------

The top's ``clk`` tree is the hand-built H to the four lane pins, the spine
and gate chains that bring the top's registers to the lanes' insertion, and
the builder's trees below them. Figures from the sign-off runs of the clean
builds of ``513a607``, ``0a28e3d`` and ``d32490a``, levels and cells from
``flow/scripts/tree_levels.tcl`` on the final databases.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.0 (``513a607``)
     - Release 1.1 build (``0a28e3d``)
     - Release build (``d32490a``)
   * - ``clk`` levels, port to register
     - 27, gates included
     - 29, gates included
     - 28, gates included
   * - ``clk`` cells
     - 804 ``buf_16``, 42 ``buf_8``, 32 gates
     - 2 ``buf_16``, 165 ``buf_8``, 328 ``buf_4``, 21 ``buf_2``, 32 gates
     - 1 ``buf_16``, 162 ``buf_8``, 325 ``buf_4``, 25 ``buf_2``, 32 gates
   * - ``pclk`` levels
     - 6 (31 ``buf_16``, 1 ``buf_8``)
     - 4
     - 4
   * - Clock latency, skew (sign-off, the top's own registers)
     - 3.967, 0.352 ns
     - 4.361, 0.437 ns
     - 4.471, 0.203 ns
   * - Clock power (``clock_power_mw``)
     - 8.85 mW
     - 4.12 mW
     - 4.12 mW
   * - The top's own power
     - 14.66 mW
     - 9.79 mW
     - 9.80 mW

The chains grew by three buffers each, since the gated lane's insertion is
about 0.3 ns later than release 1.0's.
