make signoff from a clean checkout
==================================

``make signoff`` ran on a clone of commit ``9dee899`` with an empty build
folder (its ``build/`` a link to a fresh folder), at the flow's eight
threads and ``-j 8`` for the sign-off command. It took 5,374 s in all:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Kit set-up, both levels from RTL to GDS, views, hand-off folder
     - about 33 minutes
     - lane and top GDS and views
   * - ``signoff run signoff/demod_lane.toml``
     - about 18 minutes
     - ``SIGNOFF PASS demod_lane: 29 passed``, setup +0.080 ns, hold +0.041 ns
   * - ``signoff run signoff/demod.toml``
     - about 16 minutes
     - ``SIGNOFF PASS demod: 31 passed``, setup +0.348 ns, hold +0.084 ns
   * - Own checks
     - about 23 minutes
     - see below

The sign-off figures of both levels equal those in ``signoff.csv`` to every
digit printed, so the build repeats at eight threads. The GDS files differ
from the committed runs' only in the stream's date.

Own checks, as the target printed them::

    check-floorplan, check-utilisation                 pass (52.9% final, channels 39.84 um and plain)
    flat func slow: setup WNS -0.129 ns TNS -5.798 ns failing 120 (hold WNS 0.095 ns ...) FAIL
    flat func fast: hold WNS 0.032 ns ... PASS
    flat shift slow: setup WNS 23.447 ns ... PASS
    flat shift fast: hold WNS 0.033 ns ... PASS
    demod_lane global route: estimate less extracted, mean -0.345 ns (limit 0.225) ... 30 beyond 0.601 ns: FAIL
    demod_lane stage margins: 4 faults
    timing cases: every check failed where it should and passed where it should
    SCAN SHIFT PASS (lane, 4 chains)
    SCAN SHIFT PASS (top with its lanes, 20 chains)
    XPROP PASS
    check-sim-bad: both checks fail on their bad inputs

The target ended with status 2, as it should with failing checks. The flat
timing, correlation and stage-margin failures are the open items of the
README. In this run ``check-correlation`` and ``check-stage-margins`` stopped
at the lane's failure and did not run the top's; the target now runs each
level's check apart. The top's figures for both come from the same build by
hand (record "Timing checks").
