Runs 024 to 026: release 2.1 with spare cells
=============================================

Release 2.1 is release 2.0 with 29 clusters of 20 spare cells, placed by the
spare step of the placement stage (``runs/023-spare-trials.rst``). Runs 024
and 025 started from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt the block from the RTL to GDS and ran
the sign-off command, the project's checks and ``make bench-960``, followed
by ``make views``, ``make -k check-views``, ``make check-views-selftest``,
``make check-selftest``, ``make bench-960-selftest``, ``make prove-fault-17``,
``make prove-fault-17-selftest``, ``make check-floorplan-def``, ``make
path-report``, ``make hold-compare``, ``make clock-report``, ``make
layout-picture``, ``make idle-detail`` and ``make spare-report``.

Run 024, on commit ``d07e773``, built trial C of run 023: 12 um port strips
and no line queue region. It gave SIGNOFF PASS (28 passed) with 23.6 ps of
setup at SS and 5.3 ps of hold at FF, and every later step passed, the view
read-back at every corner included (worst +3.20 ps). The review of the spare
plan on the same layout then showed that fixes on the line queue's control
failed setup (``doc/design_review.rst``, row 44), so this layout is not the
release.

Run 025, on commit ``66ba8ed``, is the release run, with the line queue
region and 21 um strips. It gave SIGNOFF PASS and every project check passed,
but ``make -k check-views`` failed at SS and TT on one figure, the hold at
``op_ready`` (below). ``make signoff`` took 37 min.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   PASS  structure    6 of 6 items passed, 37 s
   PASS  slack        36 of 36 items passed, 308 s
   PASS  ir           3 of 3 items passed, 774 s
   PASS  clocks       16 of 16 items passed, 1834 s
           note: 661 listed registers are not held to the mean arrival
   figures: ... cell_area_um2=9292.01 wire_length_um=686628 power_mw=69.874 setup_slack_ns=0.031924 hold_slack_ns=0.005148 timed_endpoints=56380 ...
   IR PASS: worst static drop 1.21% on VSS (limit 2%; VDD 1.17% (8.21 mV), VSS 1.21% (8.46 mV), VDD_SENSOR 0.10% (0.727 mV))
   IDLE PASS: standard-cell power at TT 1.194 mW idle against 21.676 mW under the workload, 5.5% (limit 15%, parasitics from 8_route.spef)
   IDLE PASS: standard-cell power at SS 1.343 mW idle against 17.679 mW under the workload, 7.6% (limit 15%, parasitics from 8_route.spef)
   SCAN PASS: 16 chains, 12315 flops, 2277 bits checked, each at scan_out after exactly its chain length
   SLVT PASS: 3.8% of 59360 standard cells are SLVT (limit 35%; RVT 52650, LVT 4454, SLVT 2256)
   BENCH-960 PASS: 12 runs at 1.041667 ns

The worst path of every class is in ``runs/025/worst_paths.txt``. The
least setup is the F1 gate enable from ``fill_valid`` (+31.9 ps at SS), and
the least hold the line queue's held rows into the tag lookup (+5.1 ps at
FF). The fill bus keeps 7.4 ps of hold at FF (``fill_ops[141]``), with 121
delay cells on its bits.

Spares and floorplan
--------------------

``make check-floorplan-def`` and ``make spare-report`` on the release
layout (``runs/025/spare_clusters.txt``):

.. code-block:: text

   58 free spare flops left out of the chains
   spares: 580 cells in 29 clusters
   spares: 522 free spare cells
   group        place     points    inv ...   flop
   packer       cell area    385   24.8 ...   24.8
   packer       channel       12   37.9 ...   37.9
   line_queue   cell area     47   10.1 ...   10.1
   lookup       cell area   1005   29.7 ...   29.7
   lookup       channel       17   38.2 ...   38.2
   output_skid  cell area     12    6.4 ...    6.4
   ring_sensor  cell area     47   13.1 ...   13.1
   ring_sensor  channel      107   29.1 ...   29.1
   grid         cell area   2998   30.5 ...   30.5
   check_floorplan: passed

Every scan flop has the same predecessor in its chain as in release 2.0,
traced through the buffers of both final DEFs, and ``make check-scan`` gives
the same lengths and inversions. ``cmp`` finds the pin order and abstract
identical to release 2.0's, and the 25 macro and sensor placements are the
same.

Hold margin
-----------

.. code-block:: text

   hold compare: 1076 ends under 30 ps in the flow, which lists ends up to 137.3 ps
   hold compare: flow minus sign-off, at most 5.2 ps (u_tag_lookup.s0_addr[15]$_DFF_P_/D), 99th percentile 3.8 ps, mean -0.6 ps, least -10.7 ps
   hold compare: least slack, flow 8.9 ps, sign-off 5.1 ps

Sign-off reads hold at most 5.2 ps worse than the flow, against 4.4 ps on
release 2.0's layout. The 9 ps margin is now 1.7 times the worst difference
and 2.4 times the 99th percentile, less than the twice the worst that set it.
It was kept, because sign-off's hold passes with 5.1 ps, and a larger margin
would move the tree and the fill bus's cells again. This is listed as weak.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 (run 021)
     - 2.1 (run 025)
     - Change
   * - placed cells, with spares
     - 57,849
     - 59,360
     - +2.6%
   * - placed cells, without spares
     - 57,849
     - 58,780
     - +1.6%
   * - standard-cell area
     - 9,124 um2
     - 9,292 um2 (75.3 of spares)
     - +1.8%
   * - hold cells
     - 1,102
     - 1,459
     - +32%
   * - clock buffers
     - 848
     - 1,197
     - +41%
   * - standard-cell power, workload at TT
     - 20.66 mW
     - 21.68 mW
     - +4.9%
   * - standard-cell leakage at TT
     - 47.7 uW
     - 50.5 uW
     - +5.9%
   * - SLVT share
     - 3.8%
     - 3.8%
     -
   * - wire length
     - 671,115 um
     - 686,628 um
     - +2.3%

Two figures rose by more than 10%. The clock tree builder built 1,175
``core_clk`` buffers where it built 825 for release 2.0, with
leaf nets of mostly 5 to 27 sinks where release 2.0's tree had 114 of 32 or
more (both from the tree stage's log; ``tools/log_excerpts.rst``), and an
insertion 25 ps longer at SS. Its inputs differ only
in the placement, since the spares are no clock sinks and the region gates'
centroid leaves them out. Trial C, with the spares but without the line
queue region, had 819, so the region and the wider strips moved the sinks
enough to change the builder's clustering, whose rule we have not traced.
The hold cells rose by 358 in the clock report's classes (1,460 against
1,102; the route stage counts 1,459): 121 on the fill bus, where the F1 gate copies
came later against the reference register than in release 2.0 (section
Port register gates of the specification), 272 more between clock branches
on the longer tree, and 35 fewer on the other classes (``runs/025/8_route_hold.txt``
against ``runs/020/8_route_hold.txt``). The clock buffers take 0.49 mW in
idle against 0.45 mW (``runs/025/idle_detail.txt``). The spares leak 66 nW
at TT.

Views
-----

``make views`` wrote the functional and shift models at every corner and
``uop_cache_shift_model.sdc``. ``make -k check-views``:

.. code-block:: text

   VIEWS PASS: 44 checks on the abstract, GDS, pin order, models and sensor views in build/handoff
   MODEL FAIL: SS: 1 of 56 figures differ by more than 5 ps, such as hold at op_ready 366.5 ps in the block, 374.1 in the model
   MODEL FAIL: TT: 1 of 56 figures differ by more than 5 ps, such as hold at op_ready 278.4 ps in the block, 283.4 in the model
   MODEL PASS: FF, 56 figures within 5.0 ps of the block's own timing, worst +3.93 ps
   MODEL FAIL: shift SS: 1 of 116 figures differ by more than 5 ps, such as hold at op_ready 366.5 ps in the block, 374.1 in the model
   MODEL FAIL: shift TT: 1 of 116 figures differ by more than 5 ps, such as hold at op_ready 278.4 ps in the block, 283.4 in the model
   MODEL PASS: shift FF, 116 figures within 5.0 ps of the block's own timing, worst +3.93 ps

In the block the hold at ``op_ready`` is set by the skid register
``u_output_skid.output_valid``, through a port buffer, two buffers, an OR,
an inverter and an ``AO332`` gate. The model's hold table for ``op_ready``
lies 7.7 ps above the block's check at SS. This is the difference that
releases 1.0 and 1.1 showed when a skid register set this hold, and that
releases 1.2 to 2.0 and run 024 did not show, because a clock gate enable set
it there. The error is on the safe side, since the chip is asked to hold
``op_ready`` longer than the block needs. Its cause lies in how the model
writer characterizes this pin and was not found in this run, so the item
stands in ``signoff/pending``. Every other figure agrees within 3.93 ps.

Run 026
-------

Run 026 repeated ``make signoff`` without ``--record`` on a clean checkout of
``86193a8``, after run 025's records and the comment changes, then ``make
views``, ``make -k check-views``, ``make check-views-selftest``, ``make
check-selftest``, ``make check-floorplan-def`` and ``make spare-report``. It
gave SIGNOFF PASS with the record check comparing every figure with
``runs/signoff.csv``, and its DEF is identical to run 025's. ``cmp`` finds
the pin order and abstract identical to release 2.0's.

.. code-block:: text

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   selftest spares_used: failed as expected, FAIL 1 spares are not tied and open, such as spare_c03_inv_0, and 0 may be used
   CHECKS SELFTEST PASS: every check failed on its bad input
   check_floorplan: passed

``make -k check-views`` failed on the same figure as in run 025, and every
other step exited 0.

Not checked
-----------

* No ECO was made on the release layout. The example fixes of the
  specification were timed on run 023's trial layout with placement
  estimates, not routed or signed off.
* The bench at 1.041667 ns and the checks inside the design run on the RTL
  only, as in release 2.0.
