Run 023: spare cell trials
==========================

Run 023 laid out release 2.0 with the spare step of ``flow/spares.tcl`` in
several forms and judged each at placement and after routing, before any
release run. Each trial is ``make finish`` from release 2.0's floorplan
databases, in ``build/`` or in a folder of its own, with the route stage's
timing and ``make clock-report`` read for every trial, and ``signoff run
--only structure,constrained,slack,clocks,electrical,placement,equiv,rtl,crossings``
on trial C. Slacks are setup at SS in ps. The route figure is the flow's own,
on extracted routes, and its worst path was the F1 gate enable in every
trial. Hold cells are the route stage's, and "on ``fill_ops``" counts those
that ``make clock-report`` puts on the fill bus.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Trial
     - Placed
     - CTS
     - Route
     - Hold cells
     - On ``fill_ops``
     - Sign-off
   * - release 2.0 (run 021)
     - +70.5
     - -14.8
     - +36.0
     - 1,102
     - 0
     - +37.4
   * - A: 32 clusters of 18, made after repair and legalized with the rest
     - +90.4
     - -57.0
     - 0.0
     - 1,193
     -
     -
   * - B: 29 clusters of 20, fixed before the timing-driven placement
     - +69.4
     - -52.3
     - -2.9
     - 1,343
     -
     -
   * - C: B with 12 um port strips on both edges
     - +59.9
     - -32.0
     - +19.8
     - 1,159
     - 0
     - +23.6 (run 024)
   * - E: C with the line queue region
     - +63.5
     - -34.5
     - +18.2
     - 1,591
     - 224
     -
   * - D: C with 21 um strips
     - +57.8
     - -26.8
     - +25.6
     - 1,634
     - 346
     -
   * - DE: the line queue region and 21 um strips (the release)
     - +75.5
     - -59.7
     - +28.0
     - 1,459
     - 121
     - +31.9 (run 025)
   * - F: DE with a 12 um east strip, a delay cell in each cluster, three rows
     - +55.2
     - -57.1
     - +2.0
     - 1,058
     - 193
     -
   * - G: DE with a 12 um east strip
     - +38.2
     - -60.3
     - -2.5
     - 1,228
     -
     -

Every trial's placed slack is within 5% of the period (46.9 ps). The first
global route of each trial left 12 to 35 congestion markers in
``8_route_congestion.rpt`` (28 for release 2.0), the incremental routes
cleared them, and the router left no violation in any trial.

What the trials showed
----------------------

In A the spares were made after timing repair and legalized with the rest,
and the F1 enable came out at 0.0 ps in the route stage. Making them fixed
before the timing-driven placement (B) let the logic be placed around them,
but five clusters then stood inside the west column of F1 registers, 2.8 and
6.8 um from the edge, where 615 of the 661 F1 registers lie within 10 um of
their pins. The F1 gate copies' clock came at 205.9 ps against 254.6 ps in
release 2.0, and the enable missed by 2.9 ps. Strips of 12 um kept free of
spares along both edges (C) gave +19.8 ps, and sign-off on C passed every
timing, logic and placement check that it ran:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  constrained  19 of 19 items passed, 1901 s
   PASS  clocks       16 of 16 items passed, 1901 s
   figures: cell_area_um2=9205.9 setup_slack_ns=0.02363 hold_slack_ns=0.005288 timed_endpoints=56380

The structure check found nothing to list for the spares, and sign-off timed
56,380 endpoints, as in release 2.0, so the 58 spare flops with their clock
tied low are not endpoints. The flow's check for unconstrained endpoints at
placement was empty in every trial. Every scan flop of C has the same
predecessor in its chain as in release 2.0, traced through the buffers of
both final DEFs, and ``make check-scan`` gives the same lengths and
inversions, because the chains are stitched from the first placement,
before the spares exist.

The review of the spare plan on C (``doc/design_review.rst``, rows 44 to 53)
then showed that fixes on the line queue's control failed setup by up to
103 ps, because 37 of its registers stood in pair A's bank channel, and that
clusters still stood among the F1 gate copies and the output lane registers.
E adds the line queue region, D widens the strips to 21 um, and DE does
both. F and G tried the east strip at 12 um again, so that the east band
keeps more room for clusters, F also with a delay cell in each cluster for
hold padding. Both came out near zero on the F1 enable, and the delay cell
was left out.

The F1 enable and the fill bus's hold pull against each other. Both depend
on where the tree builder puts the 14 F1 gate copies against the reference
register, and that moves by 20 to 40 ps between layouts that differ only in
a few hundred cells. An earlier F1 gate costs the enable setup and helps the
fill bus's hold, a later one the other way round. C had the fill bus clean
and 19.8 ps on the enable, DE 121 fill bus hold cells and 28.0 ps. DE has
both review fixes and the most setup, so it is the release layout.

.. list-table:: F1 enable in the route stage, ps
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Trial
     - Reference register
     - Gate clock pin
     - ``fill_valid`` to enable
     - Slack
   * - C
     - 453.1
     - 237.9
     - 134.6
     - +19.8
   * - E
     - 457.0
     - 224.6
     - 120.0
     - +18.2
   * - D
     - 470.3
     - 249.4
     - 123.0
     - +25.6
   * - DE
     - 486.1
     - 276.1
     - 134.3
     - +28.0
   * - G
     - 429.6
     - 213.3
     - 157.9
     - -2.5

Not checked in run 023: power, drop, DRC, LVS and the views on any trial but
C (run 024 ran them), and any ECO layout.
