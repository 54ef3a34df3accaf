Layout checks beyond sign-off
=============================

Two faults were reported on the layouts of ``32bf92d``, neither of which the
sign-off command's runs show:

- in the lane's GDS, the net of ``u_bank2.u_ram/A_ADDR[7]`` (``net11725``) at
  a cumulative Metal2 antenna ratio of 242 against 200, counted with a driver
  or diode protecting a net only from the metal that joins it, and with the
  metal and gates inside the SRAM;
- in the top's GDS, two markers of the kit's recommended rule TM2.bR (a space
  of 5.0 um beside a TopMetal2 line over 5.0 um wide, on a parallel run over
  50 um) at (1944.24, 20.24) and (1944.24, 2482.12).

The layouts of ``32bf92d`` were not kept, so the antenna figure of 242 was
not measured here.

Checks
------

``make check-antenna-demod_lane`` runs a copy of the kit's antenna deck on the
lane's GDS. The copy is written into the build folder at run time; it counts
a driver or diode at a metal only when the metal up to that one joins it, and
judges every net by the limit of 200 without a diode. The target checks that
each of its substitutions took. ``flow/checks/drc_report.py`` fails on any
marker, and on a report that lacks one of the rules Ant.b_Metal1 to
Ant.b_TopMetal2. ``make check-antenna-demod`` runs the same on the top's GDS,
with the lane's layout inside it. ``make signoff`` runs both.

``make check-tm2-demod`` runs the kit's table of TopMetal2 rules with its
recommended rules on the top's GDS, and ``flow/checks/tm2_wide.drc`` beside
it. The kit's deck compares TopMetal2 with its part over 5.0 um wide by a
two-layer separation, and KLayout reports no pair there when both lines lie
in that part: two lines 6 um wide and 100 um long, 2 um apart, gave it no
marker. ``tm2_wide.drc`` applies the same space to the wide part alone.

``make check-layout-bad`` writes a GDS with three faults
(``tests/cases/drc_bad/make_gds.py``) and requires each check to fail on its
own: the antenna check with Ant.b_Metal2 at a ratio of 405.4, the kit's
TopMetal2 table with one TM2.bR marker (a wide line beside a narrow one), and
``tm2_wide.drc`` with one TM2.bR_wide marker (two wide lines). It runs in
``make test`` and in ``make signoff``.

The top's TopMetal2 ring
------------------------

The ring's two TopMetal2 sides, 6 um wide, ran the die's whole width 2.0 um
apart. Both lie in the wide part, so the kit's deck could not report them.
The top's grid was rebuilt at ``32bf92d`` on lane views from placement
(``make top-grid LANE_VIEWS_FROM=7_place``), its ``4_grid`` DEF streamed with
the kit's map, and the TopMetal2 layer alone checked:

.. list-table::
   :header-rows: 1

   * - Ring sides' space
     - Kit's TopMetal2 table
     - ``tm2_wide.drc``
   * - 2.0 um (``32bf92d``)
     - no marker
     - TM2.bR_wide at (1944.24, 20.24) and (1944.24, 2482.12)
   * - 6.0 um (``flow/demod/grid.tcl`` now)
     - no marker
     - no marker

The two markers stand where the report placed its two: the middle of the
gap between the ring's sides, at the bottom and the top of the die. The
sides now stand 6.0 um apart, 1.0 um over the rule, in the 30.24 um margin.
The whole top GDS of the build of ``8f0626e`` (ring sides 6.0 um apart)
passed both decks.

The lane's antennas
-------------------

The SRAMs' LEFs give each pin's gate area and the metal inside the macro
(``ANTENNAPARTIALMETALAREA``, up to 41% of the limit), and OpenROAD's check
leaves that metal out. The lane's global route stage now puts an antenna
diode beside each SRAM input pin, 1,386 of them, and beside each gate that
an SRAM output drives, 160, and legalises them before the route.

The lane built at ``8f0626e`` with those diodes (``make signoff``, stopped
during the lane's sign-off run) took 9 min 6 s in the strict deck at four
threads. The SRAM net of the report broke no rule. Two nets of plain cells
did, each at the two gate polygons of one input:

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Strict deck
     - OpenROAD's check
   * - ``net11442``
     - ``_35665_/A`` (``nand2_1``)
     - 200.5, from Metal3 up
     - 199.91 on Metal3, passed
   * - ``net11107``
     - ``_37110_/A_N`` (``nand2b_1``)
     - 200.1, from Metal4 up
     - 199.38 on Metal4, passed

The whole top GDS of the same build took 14 min 9 s at four threads. It
showed the lane's two nets once, in the lane's cell, and one net of the
top's own at 200.1, at a gate of ``u_report_aligner.burst_info[118]``
(``sdfrbpq_1``) near (2903.45, 1261.56).

OpenROAD reads the areas of the LEF abstracts and the deck those of the
layout. Each level's run-time copy of the technology LEF now holds the
cumulative ratio without a diode to 180, 10% under the kit's 200, so that
every stage repairs the nets within 10% of the limit.

The build of 27cbe11
--------------------

The clean ``make signoff`` of ``27cbe11`` (``runs/make_signoff.rst``) gave
these, the antenna checks run with the explicit rules of ``ac3d0a3`` on the
same build after the target, beside the top's record run:

.. code-block:: text

   demod_lane: antenna: PASS no marker in 31 categories, Ant.b_Metal1, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2 among them
   demod: antenna: PASS no marker in 31 categories, Ant.b_Metal1, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2 among them
   demod: topmetal2: PASS no marker in 3 categories, TM2.a, TM2.b, TM2.bR among them
   demod: topmetal2 wide: PASS no marker in 1 categories, TM2.bR_wide among them
   check-layout-bad: the antenna check and both TopMetal2 decks fail on their bad input

The deck took about 8.5 minutes on the lane's GDS and 13.5 on the top's, at
four threads. The lane's final database holds 40,616 cells, ten more than
the build of ``8f0626e``; the top's 11,924 with 1,252 antenna diodes (1,242
at ``8f0626e``). At sign-off the lane's and the top's setup read +0.092 and
+0.123 ns (``runs/make_signoff.rst``).
The sign-off command's own antenna check passes at both levels, as before.

The build of 8621703
--------------------

The clean ``make signoff`` of ``8621703`` (``runs/make_signoff.rst``), whose
repair stages run in rounds and whose top holds its input buffers at their
pins, ran every layout check inside the target's loop:

.. code-block:: text

   demod_lane: antenna: PASS no marker in 31 categories, Ant.b_Metal1, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2 among them
   demod: antenna: PASS no marker in 31 categories, Ant.b_Metal1, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2 among them
   demod: topmetal2: PASS no marker in 3 categories, TM2.a, TM2.b, TM2.bR among them
   demod: topmetal2 wide: PASS no marker in 1 categories, TM2.bR_wide among them
   check-layout-bad: the antenna check and both TopMetal2 decks fail on their bad input
