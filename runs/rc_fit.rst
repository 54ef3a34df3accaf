Pre-route wire model fit
========================

The flow estimated wires from placement to global route with the
technology LEF's values, about 0.09 fF/um on every routing layer, while
extraction of the routed lane gives twice that. The flow then took per-layer
values fitted to OpenRCX extraction of the routed lane, until the refit at
the end of this record. The commands below are those of the scripts of
that time.

Method
------

The fit uses the routed lane of the second floorplan from the record "Back
end of the lane", its final database and the SPEF that the final stage
extracted with the kit's OpenRCX rules (``IHP_rcx_patterns.rules``, the same
file as the OpenROAD flow's platform rules). No further extraction was
needed for the fit.

``rc_fit.tcl`` walks each signal and clock net's wire in the database and
writes, for each net, its routed length on each layer and its vias on each
cut layer. The totals, 2,507,937 um and 291,971 vias, match the detailed
router's. ``rc_fit.py`` reads each net's total capacitance from the SPEF
(ground and coupling, without pin capacitance) and the sum of its resistors,
and fits both by least squares without an intercept, signal and clock nets
apart. Nets shorter than 10 um are left out. That leaves 25,444 signal nets
and 809 clock nets::

    RC_FIT_DB=final.odb RC_FIT_TABLE=lengths.csv openroad -no_init -exit flow/scripts/rc_fit.tcl
    python3 flow/scripts/rc_fit.py final.spef lengths.csv 10 200

Fitted values
-------------

.. list-table:: Signal nets, per layer
   :header-rows: 1

   * - Layer
     - Share of length
     - C fitted (fF/um)
     - C from LEF (fF/um)
     - R fitted (ohm/um)
     - R from LEF (ohm/um)
   * - Metal2
     - 24.3%
     - 0.1745
     - 0.0930
     - 0.441
     - 0.515
   * - Metal3
     - 43.4%
     - 0.1788
     - 0.0920
     - 0.441
     - 0.515
   * - Metal4
     - 10.7%
     - 0.1766
     - 0.0918
     - 0.437
     - 0.515
   * - Metal5
     - 21.7%
     - 0.1767
     - 0.0888
     - 0.439
     - 0.515

No signal or clock wire runs on Metal1 or TopMetal1. The vias fit at 20.1
ohm on each of Via1 to Via4, the LEF's 20 ohm, so the flow keeps the LEF's
via values. The resistance fit is exact because OpenRCX takes a fixed
resistance per unit length on each layer and the LEF's resistance for each
via.

The four layers carry nearly the same capacitance, and a single value of
0.1801 fF/um fits the signal nets as well as the four. The clock nets fit
0.161, 0.190, 0.218 and 0.174 fF/um on Metal2 to Metal5, but 0.1787 fF/um as
a single value, the same as the signal nets within 1%. Their per-layer
values rest on 809 nets, mostly on Metal2 and Metal3, and the layers'
values serve both kinds of net, so the flow sets the signal fit on each
layer.

Estimate at placement
---------------------

The placement estimate has no vias, and wire resistance alone understates a
net's resistance many times on short nets. Vias count most on short
nets, where a net's resistance is small beside its driver's:

.. list-table:: Signal nets by routed length
   :header-rows: 1

   * - Routed length
     - Nets
     - C (fF/um)
     - R with vias (ohm/um)
     - Vias per 100 um
   * - 10 to 50 um
     - 14,391
     - 0.180
     - 5.87
     - 27.1
   * - 50 to 200 um
     - 7,279
     - 0.179
     - 3.20
     - 13.7
   * - 200 to 500 um
     - 3,619
     - 0.183
     - 1.40
     - 4.8
   * - over 500 um
     - 155
     - 0.167
     - 1.15
     - 3.5

The single wire values therefore take the capacitance over all nets and the
resistance, vias included, over nets of 200 um and more, where wire
resistance changes delay:

.. list-table::
   :header-rows: 1

   * - Wire model
     - R (ohm/um)
     - C (fF/um)
     - Before (LEF, averaged over the layers named)
   * - ``set_wire_rc -signal``
     - 1.375
     - 0.1801
     - 0.515 and 0.092, Metal2 to Metal4
   * - ``set_wire_rc -clock``
     - 1.094
     - 0.1787
     - 0.515 and 0.090, Metal4 and Metal5

Residuals
---------

The error of a net is the estimate less the extracted value, over the
extracted value.

.. list-table::
   :header-rows: 1

   * - Fit
     - Nets
     - Mean
     - Spread (one sigma)
     - 5% to 95%
     - Error of the sum
   * - Signal C, per layer
     - 25,444
     - +1.1%
     - 18.5%
     - -22.3% to +35.9%
     - -1.7%
   * - Signal C, single value
     - 25,444
     - +3.0%
     - 18.9%
     - -21.1% to +38.8%
     - 0
   * - Signal R, per layer and via
     - 25,444
     - 0.0%
     - 0.3%
     - -0.3% to +0.2%
     - 0.0%
   * - Signal R, single value, nets of 200 um and more
     - 3,774
     - +8.6%
     - 34.7%
     - -46.4% to +65.2%
     - 0
   * - Clock C, per layer
     - 809
     - +3.1%
     - 15.2%
     - -15.1% to +31.6%
     - +0.8%
   * - Clock R, per layer and via
     - 809
     - 0.0%
     - 0.2%
     - -0.2% to +0.3%
     - 0.0%
   * - Clock R, single value, nets of 200 um and more
     - 74
     - -11.2%
     - 30.1%
     - -45.6% to +46.5%
     - 0

The spread of the capacitance comes from coupling, which depends on a net's
neighbours and which no model of length alone can see.

The fit is against routed length. The placement estimate measures a
Steiner tree between the pins, which is shorter wherever the router detours,
as the nets between the control strip and the datapath band do. That ratio
is not part of the fit.

Other rules and the sign-off corner
-----------------------------------

The kit also carries OpenRCX rules derived from Magic, nominal and two
corners. On the same layout they give 0.53 fF/um on signal nets at nominal
and 0.59 fF/um at the maximum corner, with most of it as coupling, and a
slow setup slack of -17.35 ns against -3.37 ns from the kit's rules.
Sign-off found -3.97 ns on this layout, so it does not extract with the
Magic rules. By its own description, sign-off's slow corner sits about 11%
above the nominal rules that the flow extracts with and that this fit
follows. The flow's values carry no such margin.

Placed timing
-------------

Both levels were placed from the same commit with the old and the new wire
model. Slack is setup at the slow corner with the placement estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Model
     - WNS
     - TNS
     - Failing endpoints
     - Cell area
   * - Lane
     - LEF
     - +0.148 ns
     - 0
     - 0
     - 972,624 um2, 64%
   * - Lane
     - Fitted
     - -0.408 ns
     - -1.488 ns
     - 13
     - 991,554 um2, 66%
   * - Top
     - LEF
     - +0.118 ns
     - 0
     - 0
     - 6,400,864 um2, 92%
   * - Top
     - Fitted
     - -0.507 ns
     - -4.750 ns
     - 23
     - 6,408,356 um2, 92%

With the LEF model the lane's worst path was the shift enable's tree from
``scan_en`` to ``u_report.entry[1][124]``, and the top's ran from
``s_axis_tuser[3]`` to ``response_data[11]``.

With the fitted model the lane's worst path runs from
``g_second.u_butterfly1.imag_sum1[2]`` to ``imag2[31]`` in the same
butterfly, 33 cells along an adder's carry chain, eight of them buffers from
placement repair, and arrives at 7.337 ns against 6.929 ns required. The other
failing lane endpoints are ``imag2[29]`` to ``imag2[32]``, ``r2_real[32]``
of the same butterfly and ``apply_operand[3]`` to ``apply_operand[10]`` of
``g_second.u_operands1``. The top's worst path runs from
``s_axis_tuser[4]``, 3.0 ns after the clock, through 15 cells, seven of them
buffers, to ``response_data[4]``, and arrives at 7.433 ns against
6.925 ns required.

Repair at placement could not close these paths with the fitted model. The
placed slack with the LEF model was about 0.5 ns optimistic at both levels.

The top's path was then cut at its cause. The tag waiting at ``s_axis``
now selects only its channel's in-flight bit, and the 32-entry context read
multiplexer serves the head sample alone. The top placed again at
+0.060 ns with the fitted model, TNS 0. The lane's adder remains 28 ps
short of the placed target of -0.38 ns.

Refit on the global route's guides
==================================

The values above were fitted against routed length on an earlier lane, while
the global-route estimate measures the guides, not the routed wires. One
netlist was compared with itself: the estimate of ``9_groute.odb`` against
the OpenRCX extraction of ``10_droute.odb`` (``10_droute.spef``) of the lead's
current builds, both at the slow corner's RC spread (1.12), with propagated
clocks and ``scan_en`` and ``scan_mode`` held at 0. The two netlists differ
only in the detailed router's antenna diodes (``sg13g2_antennanp``), 9 in the
lane and 17 in the top. No other instance or master differs.

Cause
-----

The capacitance per micron of each layer is right, and so is the via
resistance. Fitted against routed length, both levels together give 0.147,
0.174, 0.153 and 0.185 fF/um on Metal2 to Metal5 and 20.0 ohm on every via,
close to the old table and the LEF. The term that is off is the guide
length against the routed length, on Metal2 and Via1. The estimator draws a
Metal2 wire and a Via1 from every pin to the centre of its gcell and runs
the guide from centre to centre, while the router joins nearby pins
directly. The repair after global route plays no part in this comparison,
since the netlists are the same.

.. list-table:: Estimator against routed wires, all 47,733 nets
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Metal2 guide / routed length
     - 1.634
     - 1.413
   * - Metal3 guide / routed length
     - 0.990
     - 0.994
   * - Metal5 guide / routed length
     - 0.998
     - 1.009
   * - Via1 guide / routed vias
     - 1.916
     - 1.938
   * - C estimate / extracted, old table
     - 1.237
     - 1.038
   * - Steiner / routed length
     - 0.930
     - 0.895

Over both levels the old table's capacitance ratio follows the length ratio
in every band of guide length: 1.77 against 1.80 for nets of 10 to 25 um,
1.26 against 1.24 at 50 to 100 um, 1.04 against 1.02 over 500 um. The lane's
worst paths are adder and fit chains of such short nets. On the worst lane
endpoint ``u_fit.correlation[0][21]`` each stage is 10 to 60 ps slower in
the estimate, for example net ``_19357_`` with 36 um of guide against 18 um
routed and 7.2 fF against 2.7 fF. The top's worst remaining endpoints are
the context gates' enables, where the guide matches the wire but coupling
does not: ``u_context_table.entry[12].u_clock_gate.enable`` has 581 um of
guide and 580 um routed, mostly on Metal5, but extracts at 152 fF against
115 fF estimated (spread included), and its stage takes 2.00 ns against
1.59 ns.

Fit
---

``make rc-table`` runs ``rc_fit.tcl`` on both levels' databases and
``rc_fit.py`` fits by least squares on every net. With 1 pF/um on one layer
and 1 kohm on one cut (1e-9 elsewhere, since a zero falls back to the LEF),
each run of ``estimate_parasitics -global_routing -spef_file`` gives every
net's guide length on that layer and its vias on that cut. Extracted C is
fitted on guide length per layer, extracted R on guide length and vias.
TopMetal1, 0.06% of the guide length, keeps its values fitted on routed
length. The placement values are fitted on the Steiner length of
``estimate_parasitics -placement``. That estimate leaves out every clock net
of a built tree, so ``set_wire_rc -clock`` keeps its earlier values. The
table is written to ``build/rc_fit/rc_table.tcl`` and copied to
``flow/rc_table.tcl``, which ``open_stage`` sources::

    make rc-table THREADS=4 RC_FIT_DIR_demod_lane=... RC_FIT_DIR_demod=...
      C fF/um: Metal2 0.1352, Metal3 0.1667, Metal4 0.1511, Metal5 0.1838, TopMetal1 0.1508
        C: per-net error median +15.1%, 5-95% [-22.1, +176.1]%, sum +2.18%
      via ohm: Via1 17.12, Via2 12.75, Via3 14.23, Via4 25.53, TopVia1 4.87
    placement signal: 46050 nets, R 1.1550 ohm/um, C 0.1733 fF/um

.. list-table:: New table
   :header-rows: 1

   * - Layer or model
     - R (ohm/um, or ohm a via)
     - C (fF/um)
   * - Metal2
     - 0.573
     - 0.1352
   * - Metal3
     - 0.482
     - 0.1667
   * - Metal4
     - 0.449
     - 0.1511
   * - Metal5
     - 0.491
     - 0.1838
   * - TopMetal1
     - 0.009
     - 0.1508
   * - Via1, Via2, Via3, Via4, TopVia1
     - 17.1, 12.8, 14.2, 25.5, 4.9
     -
   * - ``set_wire_rc -signal``
     - 1.155
     - 0.1733
   * - ``set_wire_rc -clock`` (not refitted)
     - 1.094
     - 0.1787

The low Metal2 value takes up the pin stubs, so no per-layer table can
remove the short nets' excess. The capacitance sum is +8.2% in the lane and
-4.2% in the top. A fit weighting each net by the inverse of its size gave
a sum of -6.6% and did worse on timing (below), so the flow uses the plain
fit.

Correlation
-----------

``make check-correlation`` now times ``9_groute.odb`` with
``spread_estimates`` against ``10_droute.odb`` with a slow copy of
``10_droute.spef`` from ``spread_spef``. For the top that copy is identical
to the eco stage's own ``10_droute.slow.spef``. A new case in
``make check-timing-cases`` feeds the routed session at the spread a foreign
SPEF, and it fails as it should (36,090 drivers without parasitics). The
whole target passed on the lead's builds. Both levels' databases were
routed with the old table, and only the estimate was re-run with the new
one. Figures are for the 500 worst extracted endpoints, estimate less
extracted.

.. list-table::
   :header-rows: 1

   * - Level and table
     - Mean (ns)
     - Mean magnitude (ns)
     - Largest (ns)
     - Beyond 0.601 ns
     - Result
   * - Lane, old table
     - -0.417
     - 0.417
     - -0.800
     - 68
     - FAIL
   * - Lane, new table
     - -0.124
     - 0.138
     - -0.453
     - 0
     - PASS
   * - Top, old table
     - -0.146
     - 0.228
     - -0.558
     - 0
     - PASS
   * - Top, new table
     - +0.043
     - 0.197
     - +0.673
     - 3
     - FAIL
   * - Lane, size-weighted fit
     - +0.081
     - 0.106
     - +0.770
     - 3
     - FAIL
   * - Top, size-weighted fit
     - +0.155
     - 0.235
     - +0.806
     - 27
     - FAIL

With the new table the top fails on three optimistic endpoints: the enables
of context entries 17 and 12 (+0.673 and +0.649 ns) and
``response_data[17]`` (+0.622 ns). The enables carry coupling on long Metal5
wires that no length model sees. With the old table the same entry 17 read
+0.399 ns, because the excess on the short nets before the enable made up
for it. This miss stays open.

Not run
-------

Neither level's flow was re-run with the new table, so placement, clock
tree and global route have not yet repaired against it, and the stage
margins were not re-derived. The correlation at placement and at the clock
tree was not checked. The former form of the check (``final.odb`` against
``9_groute.odb``, nominal) was not re-run.

The top's own layer values
--------------------------

The table of both levels fits their nets together. On the routed builds of
``11c83db`` it left each level with a bias of its own: the lane's estimated
capacitance came out 8.2% heavy and the top's 4.2% light, and the
correlation's means had opposite signs (lane -0.128 ns, pessimistic; top
+0.073 ns, optimistic). The top's one endpoint beyond the limit
(``response_data[24]``, +0.631 ns) sat on top of that mean. The top's
routing differs from the lane's: most of its wire runs west to east in
the spine, on Metal3 and Metal5, over long nets among other long nets.
Those nets extract at 0.198 fF/um on Metal5 against the shared table's
0.184.

``make rc-table-demod`` fits the layer and via values on the top's nets
alone (``--layers-only``), from the top's ``9_groute.odb``,
``10_droute.odb`` and ``10_droute.spef`` of the clean-clone build of
``11c83db``. It writes ``flow/rc_table_demod.tcl``, which the top reads
after ``flow/rc_table.tcl``. The top's placement keeps the ``set_wire_rc``
values of both levels, since its stage margins were derived with them. The
lane is unchanged. The fit (``make rc-table-demod THREADS=4
RC_FIT_DIR_demod=...``)::

    demod: 11887 nets with an estimate and an extraction, 0 extracted nets without an estimate
      C fF/um: Metal2 0.1379, Metal3 0.1703, Metal4 0.1598, Metal5 0.1971, TopMetal1 0.1093
        C: per-net error median +4.1%, 5-95% [-21.8, +98.5]%, sum -0.84%
      R ohm/um: Metal2 0.4311, Metal3 0.4401, Metal4 0.4341, Metal5 0.4858, TopMetal1 0.0103
      via ohm: Via1 16.55, Via2 13.11, Via3 18.43, Via4 27.28, TopVia1 4.66
        R: per-net error median +8.1%, 5-95% [-17.4, +45.2]%, sum +1.81%

.. list-table:: Top layer values
   :header-rows: 1

   * - Layer
     - C, both levels (fF/um)
     - C, top alone (fF/um)
     - R, both levels (ohm/um)
     - R, top alone (ohm/um)
   * - Metal2
     - 0.1352
     - 0.1379
     - 0.573
     - 0.431
   * - Metal3
     - 0.1667
     - 0.1703
     - 0.482
     - 0.440
   * - Metal4
     - 0.1511
     - 0.1598
     - 0.449
     - 0.434
   * - Metal5
     - 0.1838
     - 0.1971
     - 0.491
     - 0.486

Two runs judged it, both in a scratch build from that build's floorplan
(``4_grid.odb``) and the lane views it was built on, at the top's six
threads, through detailed routing and extraction, then ``make
check-correlation-demod`` and ``make check-stage-margins-demod``.

1. The same netlist, only its estimate re-timed with the new values (the
   fit's own data, so no test of it): mean +0.029 ns, largest +0.545 ns at
   ``response_data[24]``, 0 beyond.
2. The top routed again with the new values, a netlist that the fit had not
   seen. Timing-driven placement came out slightly different (its second
   round inserted 363 buffers against 362), so every later stage differs
   too::

    demod global route: extracted WNS 0.191 ns, estimate WNS 0.282 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod global route: estimate less extracted, mean -0.012 ns (limit 0.225), mean magnitude 0.132 ns, largest -0.439 ns at m_axis_tdata[35]$_DFFE_PN0P_/D (limit 0.601)
    demod global route: 287 endpoints optimistic, 213 pessimistic, 0 equal, 0 beyond 0.601 ns
    demod global route: PASS
    demod synth  WNS +2.194 ns, margin +1.95 ns, meets it
    demod place  WNS +0.384 ns, margin +0.17 ns, meets it, the stage reported +0.111 ns
    demod cts    WNS -0.239 ns, margin -0.40 ns, meets it, the stage reported -2.992 ns
    demod groute WNS +0.282 ns, margin +0.19 ns, meets it, the stage reported -2.958 ns
    stage margins: demod meets every margin

Detailed routing ended with no violation. A first version of the run also
took the placement's ``set_wire_rc`` values from the top alone (R 0.914
ohm/um, C 0.1808 fF/um). Its correlation passed too (mean -0.015 ns,
largest +0.546 ns, 0 beyond), but placement's WNS fell to +0.132 ns, under
its margin of +0.17 ns, so the placement values stay those of both levels.

.. list-table:: Top correlation
   :header-rows: 1

   * - Top build
     - Mean (ns)
     - Mean magnitude (ns)
     - Largest (ns)
     - Beyond 0.601 ns
   * - ``11c83db``, table of both levels
     - +0.073
     - 0.153
     - +0.631
     - 1
   * - Same netlist, top's layer values
     - +0.029
     - 0.137
     - +0.545
     - 0
   * - Routed again on the top's layer values
     - -0.012
     - 0.132
     - -0.439
     - 0

The repair, fill and final stages were not run in that scratch build; the
clean ``make signoff`` that follows is the first full run with the top's
own layer values (``make_signoff.rst``). The table's header names the
sources by their absolute paths in the build folder of that clone.
