Runs 020 and 021: release 2.0 at 937.5 ps
==========================================

Release 2.0 is release 1.3's block at ``core_clk`` 937.5 ps, with the gates of
the F1 registers and the output lanes split at the clock tree stage and the F1
gate opened on ``fill_valid`` alone (``runs/018-grade-2.0-trials.rst``). Both
runs started from a clean checkout with ``make signoff SIGNOFF_FLAGS=--record``,
which rebuilt the block from the RTL to GDS and ran the sign-off command, the
project's checks and ``make bench-960``, followed by ``make views``, ``make -k
check-views``, ``make check-views-selftest``, ``make check-selftest``, ``make
bench-960-selftest``, ``make prove-fault-17``, ``make prove-fault-17-selftest``,
``make check-floorplan-def``, ``make path-report``, ``make hold-compare``,
``make clock-report``, ``make layout-picture`` and ``make idle-detail``.

Run 020, on commit ``26593b1``, failed the power and ir checks before they
started, because the sign-off configuration named the power workload as
``test=workload +period_ns=0.9375``, which is neither the bench run's name nor
its plusargs. The project's drop check then failed for want of a report. All
26 other checks passed, and so did every step after ``make signoff``.

.. code-block:: text

   ERROR power        0 of 1 items passed, 147 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.9375, ...
   SIGNOFF FAIL uop_cache (not signed off): 26 passed; failed: power, ir

The workload is now named ``test=workload,period_ns=0.9375`` (commit
``48761eb``). ``signoff run --only power,ir`` on the same layout then passed.
Run 021 is the whole run again on a clean checkout of ``48761eb``. Its DEF is
identical to run 020's and to run 019's.

Run 022 repeated ``make signoff`` without ``--record`` on a clean checkout of
``b1f6ca2``, after the release commit, then ``make views``, ``make -k
check-views`` and ``make check-floorplan-def``. It gave SIGNOFF PASS again with
the record check comparing every figure with ``runs/signoff.csv`` (29 checks
passed, record 31 of 31 items), and its DEF is identical to run 021's.
The views passed the read-back at every corner (worst +1.34 ps at SS), and
every step exited 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   PASS  power        4 of 4 items passed, 918 s
   PASS  ir           3 of 3 items passed, 1027 s
   PASS  mutants      2 of 2 items passed, 1192 s
   PASS  clocks       16 of 16 items passed, 2198 s
           note: 661 listed registers are not held to the mean arrival
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=69.147 period_ns=0.9375 setup_slack_ns=0.037398 hold_slack_ns=0.005864 ... hit_gops=8.5333
   IR PASS: worst static drop 1.34% on VSS (limit 2%; VDD 1.17% (8.2 mV), VSS 1.34% (9.37 mV), VDD_SENSOR 0.10% (0.727 mV))
   IDLE PASS: standard-cell power at TT 1.137 mW idle against 20.658 mW under the workload, 5.5% (limit 15%, parasitics from 8_route.spef)
   IDLE PASS: standard-cell power at SS 1.267 mW idle against 16.825 mW under the workload, 7.5% (limit 15%, parasitics from 8_route.spef)
   SLVT PASS: 3.8% of 57849 standard cells are SLVT (limit 35%; RVT 51966, LVT 3707, SLVT 2176)
   BENCH-960 PASS: 12 runs at 1.041667 ns

The record check wrote the block's figures into ``runs/signoff.csv``. The
mutants are those of release 1.3, 28 of 30 caught over all modules and 19 of
20 in control logic, with the same three survivors, and each survivor's own
test passed (``make check-plru-reset`` and ``make check-region-clocks`` in
``make checks``, ``make prove-fault-17``).

Timing
------

The worst path of each class at SS and FF, in both modes, is in
``runs/020/worst_paths.txt``. The F1 gate copies' enables are the block's
worst setup, and a copy from S5 to S6 its worst hold.

.. code-block:: text

   fill inputs        37.4  109.3 18.0%  4  fill_valid -> u_fill_packer.u_f1_gate.u_icg_2/ENA
   op_ready input     43.3  132.7  9.0%  5  op_ready -> u_output_skid.g_lane[0].u_skid_gate.u_icg_2/ENA
   F2 packer loop     56.2  810.4  4.6% 22  u_fill_packer.f2_old_match[12]/QN -> u_fill_packer.line_slots[194]/D
   F2 to line queue   50.0  810.5  4.6% 22  u_fill_packer.f2_old_match[12]/QN -> u_fill_packer.u_line_queue.g_entry[1].slots[194]/D
   T5 S5 to S6 (FF hold) 5.9  54.1  0.6%  1  u_bank_array.g_slot[0].read_data[32]/QN -> u_field_crossbar.g_lane[0].lane_ops[120]/D

The layout was judged at placement first. The placement stage's own timing,
at SS with the scan flops, clock gates, derates and uncertainty in and the
clock still ideal, gave +70.5 ps, and the clock tree stage -14.8 ps (TNS
-85.2 ps) before the routed repair, within 5% of the period (46.9 ps) at both
(``build/pnr/6_place.log`` and ``7_cts.log``).

``make hold-compare`` measured the margin again on this layout, and the 9 ps
of the route stage's hold repair stay:

.. code-block:: text

   hold compare: 1084 ends under 30 ps in the flow, which lists ends up to 164.1 ps
   hold compare: flow minus sign-off, at most 4.4 ps (u_fill_packer.f2_addr[10]$_DFF_P_/D), 99th percentile 2.4 ps, mean -2.9 ps, least -10.8 ps
   hold compare: least slack, flow 9.1 ps, sign-off 5.9 ps

No ECO stage was needed, since the routed layout signs off as built.

Before and after
----------------

.. list-table:: Release 1.3 (run 016) against release 2.0 (run 021)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.3, 1,041.7 ps
     - Release 2.0, 937.5 ps
   * - setup at SS / hold at FF (ps)
     - +50.8 / +7.1
     - +37.4 / +5.9
   * - placed standard cells, area (um2)
     - 58,094, 9,112
     - 57,849, 9,124
   * - hold cells, at input ports / between branches
     - 1,176, 39 / 1,112
     - 1,102, 67 / 954
   * - clock buffers, clock gates
     - 727, 94
     - 848, 155
   * - ``core_clk`` insertion at SS, low / mean / high (ps)
     - 287.2 / 410.6 / 464.9
     - 309.1 / 425.7 / 488.6
   * - RVT / LVT / SLVT cells
     - 53,384 / 3,024 / 1,686
     - 51,966 / 3,707 / 2,176
   * - standard-cell power on ``test=workload``, TT (mW)
     - 18.27
     - 20.66
   * - power of the block on ``test=workload``, TT (mW)
     - 61.87
     - 69.15 (SRAMs at 2.23 mW)
   * - idle ratio TT / SS, and with DISABLE holding a line
     - 4.6 / 6.6%, 6.4 / 8.4%
     - 5.5 / 7.5%, 7.3 / 9.3%
   * - static drop ``VDD`` / ``VSS`` / ``VDD_SENSOR``
     - 1.32 / 1.11 / 0.10%
     - 1.17 / 1.34 / 0.10%
   * - wire length (um)
     - 670,135
     - 671,115

Clock buffers rose by 17%, for the trees behind the 61 gate copies. Standard-
cell power rose by 13%, of which 11% is the clock, and the rest the larger
tree and the 1,173 more cells on LVT and SLVT, 121 of them clock buffers and
the rest from repair at the shorter period. We did not break the latter down
by path. The idle clock buffers took 0.45 mW at TT against 0.22 mW, because
the ungated trunk now reaches 14 F1 gate copies (``runs/020/idle_detail.txt``).
The hand-off pins, pin order and abstract are release 1.3's, byte for byte.

.. image:: img/uop_cache_layout_2.0.png
   :width: 300
   :alt: the routed block of release 2.0

Not run or open
---------------

- The fill bus meets hold by 10.8 ps in sign-off, 1.8 ps over the repair
  margin, without a delay cell. Trial layouts show that a later gate copy can
  bring up to 295 cells (run 019).
- Splitting the lane gates did not help ``op_ready`` (43.3 ps against 52.1 ps
  unsplit in run 018).
- The bench at 1.041667 ns and the checks inside the design run on the RTL
  only.
