Runs 028 and 029: release 2.2, the ECO 2 level
==============================================

Release 2.2 is release 2.1 with ECO 2, the saturating STATUS counters, made in
the metal layers on release 2.1's routed database by ``eco/eco2_layout.tcl``
(``runs/027-eco2-trials.rst``). Run 028 started from a clean checkout of
``8ed7fde`` with ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt release
2.1 from the RTL to GDS and the ECO level on its database, and ran the sign-off
command, the project's checks and ``make bench-960`` on each level. It went on
with ``make views``, ``make -k check-views``, ``make check-views-selftest``,
``make check-selftest``, ``make eco2-bench-selftest``, ``make
eco2-check-selftest``, ``make check-floorplan-def``, ``make spare-report``,
``make path-report``, ``make eco2-path-report``, ``make eco2-pictures`` and
``make eco2-idle-detail``. ``make signoff`` took 92 min.

Both levels gave SIGNOFF PASS. The target still exited 2: the ECO level's
floorplan check ran with ``SPARES_USED=2``, because the make rule that reads the
number of connected spares from the stage's log also took the 2 of ``eco2``,
and the check rightly failed on 75 used spares against 2 allowed. The other
project checks of the ECO level never started behind it. After the fix
(``0ee798f``), ``make eco2-checks`` ran on the run's build and every check
passed. Run 029 then repeated ``make signoff``, without ``--record``, on a clean
checkout of ``d972871`` (below).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS uop_cache_eco2: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   PASS  frozen       13 of 13 items passed, 231 s
   PASS  goals        9 of 9 items passed, 0 s
       cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
       nets_rerouted 155 (at most 175)
   PASS  equiv        6 of 6 items passed (ECO netlist against the patched RTL resynthesized)
   PASS  rtl          6 of 6 items passed (ECO netlist against the patched RTL)
   PASS  electrical   13 of 13: worst slew spare_c07_ao22_1/B2 0.3039 ns (at most 0.32)
   PASS  bench        16 of 16; coverage lines 100%, branches 100%; mutants 93.3%, control 95%
   BENCH-960 PASS: 12 runs at 1.041667 ns (both levels)

Release 2.1's DEF is byte for byte run 025's, and its figures are those of run
025. The frozen check held the ports, pins, pin order, outline, placement, base
layers (every cell, fill included, in its place), the clock tree, and the
layers V7, M8, V8, M9, V9 and Pad, and in run 029 V0 as well. ``make
eco2-masks``, which holds every layer, lists the layers that changed on the
same ECO layout in run 029 (``runs/028/masks_eco2.txt``):

.. code-block:: text

   V0 0, M1 146, V1 146, M2 153, V2 140, M3 141, V3 119, M4 120, V4 78, M5 78,
   V5 64, M6 64, V6 41, M7 41, V7 0, M8 0, V8 0, M9 0, V9 0, Pad 0 (nets with a change)

So 13 masks change, M1 to M7 and V1 to V6, and M8, M9 and their vias do not.

What the fix cost
-----------------

.. list-table:: Spares connected, by cluster and kind (``runs/028/eco2_stage.txt``, ``runs/028/spare_clusters_eco2.txt``)
   :header-rows: 1
   :widths: 14 10 76

   * - Cluster
     - Cells
     - Kinds
   * - ``spare_c01``
     - 14
     - ao21, ao22 x2, inv x2, nand2 x2, nand3 x2, nor2 x2, nor3 x2, xor2
   * - ``spare_c02``
     - 14
     - the same
   * - ``spare_c03``
     - 14
     - the same
   * - ``spare_c04``
     - 14
     - the same
   * - ``spare_c13``
     - 13
     - the same with one nor3
   * - ``spare_c07``
     - 4
     - ao21, ao22 x2, inv
   * - ``spare_c11``
     - 2
     - ao21, inv

By kind: 7 ao21, 12 ao22, 12 inv, 10 nand2, 10 nand3, 10 nor2, 9 nor3, 5 xor2,
75 in all, and no flop, buf or oa21. 447 spare gates stay free.

- Cut: 63 register pins, 31 ``SE`` from five scan-enable leaf nets, 31 ``SI``
  from their chain nets and the ``D`` of ``drop_duplicate[0]``, from 37 nets.
- Joined: the 31 count bits that the four terms read, the 31 chains, four
  reset nets, the scan-enable nets of the four selects, the seven inverters and
  the NAND halves of twelve scan input gates, and the sum bit 4 inverter's
  input and bit 0's sum of ``drop_duplicate``.
- Routed again: 144 nets by the stage (every net on a connected spare's pin,
  the 37 nets left by a register pin, 14 tie nets), and 155 in the frozen
  check's count, so the router took up 11 neighbours.
- Wire from a spare to its farthest load: 0.3 to 3.3 um inside a cluster,
  5.5 to 46.3 um from a term to its select's flops, 1.7 to 66.5 um for the
  scan input gates (``runs/028/eco2_stage.txt``).

.. list-table:: Timing in ps, release 2.1 (run 028's first level, equal to run 025) against release 2.2 (sign-off)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.1
     - 2.2
     - Path
   * - setup, func SS
     - +31.9
     - +35.4
     - ``fill_valid`` to an F1 gate copy
   * - setup, func TT / FF
     - +144.9 / +199.0
     - +144.6 / +199.9
     - ``op_ready`` to a lane gate
   * - setup, shift SS
     - +467.7
     - +467.4
     - ring to core crossing
   * - hold, func FF
     - +5.1
     - +5.0
     - bank read data to the crossbar
   * - hold, func SS / TT
     - +20.8 / +15.0
     - +21.1 / +14.8
     -
   * - counters' ``D``, setup at SS
     - +69.8 (``drop_full[0]``)
     - +37.0 (``drop_duplicate[0]``)
     - the one gate of the fix on a late path
   * - counters' ``SE``, setup at SS / hold at FF
     - constant
     - +125.2 / +82.4
     - the selects
   * - counters' ``D`` and ``SI``, hold at FF
     - +46.8 / +22.7 (shift)
     - +47.1 / +47.1
     -

The worst path through the new logic runs from ``f2_group_match[11]`` through
the packer's close logic and the input of sum bit 4's inverter into
``spare_c01_ao21_0`` and ``drop_duplicate[0]/D``, with +37.0 ps at SS in
sign-off (+26.0 ps in the stage's own timing). ``make eco2-path-report`` puts it
as the class "F2 to line queue" (``runs/028/worst_paths_eco2.txt``). The F1
enable moved 3.5 ps up and the worst hold 0.2 ps down with the neighbours that
the router moved.

.. list-table:: Power and idle, at TT unless named (``make eco2-checks``, sign-off ``power`` and ``ir``)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 2.1
     - 2.2
   * - block, hit workload
     - 69.87 mW
     - 69.88 mW
   * - standard cells, workload / idle
     - 21.676 / 1.194 mW
     - 21.698 / 1.195 mW
   * - idle ratio TT / SS
     - 5.5 / 7.6%
     - 5.5 / 7.6%
   * - idle with DISABLE holding a line, TT / SS
     - 7.5 / 9.6%
     - 7.5 / 9.6%
   * - static drop ``VDD`` / ``VSS`` / ``VDD_SENSOR``
     - 1.17 / 1.21 / 0.10%
     - 1.17 / 1.21 / 0.10%

The ECO level's other checks (``make eco2-checks`` after the fix):

.. code-block:: text

   XPROP PASS: build/eco2/pnr/uop_cache.v, 0 unknown control outputs in 452 core and 83 ring cycles after reset
   SCAN PASS: 16 chains, 12315 flops, 2277 bits checked, each at scan_out after exactly its chain length
   SLVT PASS: 3.8% of 59360 standard cells are SLVT
   IDLE PASS: standard-cell power at TT 1.195 mW idle against 21.698 mW under the workload, 5.5%
   IR PASS: worst static drop 1.21% on VSS
   check_floorplan: passed (SPARES_USED=75)
   spares left after the ECO: line_queue registers in the standard-cell area lie up to 87.0 um from a free inv, ...
   spares left after the ECO: points of the standard-cell area lie up to 86.7 um from a free inv, ...

The chain trace gives release 2.1's 16 lengths and inversions. The reach of the
spares that are left is 48.6 to 87.0 um from the control groups in the
standard-cell area, against 6.4 to 29.7 um before, and the check lists it
without failing (``doc/design_review.rst``, row 54).

Bench and checks on bad inputs
------------------------------

``make eco2-bench-selftest`` ran the saturation test on four copies of the
patched RTL, each with one counter wrapping as in release 2.1, and each
failed:

.. code-block:: text

   selftest eco2_wrap_installed: failed as expected, STATUS installed read 2 after further events, expected 255
   selftest eco2_wrap_drop_full: failed as expected, STATUS drop_full read 2 after further events, expected 255
   selftest eco2_wrap_drop_overflow: failed as expected, STATUS drop_overflow read 2 after further events, expected 255
   selftest eco2_wrap_drop_duplicate: failed as expected, STATUS drop_duplicate read 0 after two events from 254, expected 255
   selftest eco2_scan_enable_open: failed as expected, FAIL chain 7 breaks after 520 flops, at u_fill_packer.u_line_queue.drop_duplicate\[0\]$_SDFFE_PP0P_
   selftest scan_gate: failed as expected, SCAN FAIL: gate chain3_gate holds chain net chain3_q0 at 1 in shift mode
   CHECKS SELFTEST PASS, VIEWS SELFTEST PASS

Hand-off views
--------------

``make views`` wrote both levels' views, and ``cmp`` finds the ECO level's
``uop_cache.pins``, ``uop_cache.lef`` and the sensor's views equal to release
2.1's. The three SDC files differ only in the register that stands for the
mean clock arrival in the port budgets' ``-reference_pin``
(``lane_ops[124]`` of lane 0 for ``lane_ops[135]``, on the same lane gate), which the view step picks
on the extracted layout. With that name removed the files are equal.

``make -k check-views`` failed on both levels on the one figure of
``signoff/pending``: the SS and TT models ask 374.3 and 283.5 ps of hold at
``op_ready`` against the block's 366.7 and 278.5 ps on the ECO level (374.1
and 283.4 against 366.5 and 278.4 on release 2.1). Every other figure is
within 5 ps, and the layout and pin checks pass on both. The ECO level's
functional models are within 1.43 ps of release 2.1's at every port. In the
shift models the setup asked of ``scan_en`` grew by 7.2 ps at SS, since it now
also drives the four selects and seven inverters.

The second attempt at the ``op_ready`` row, on the view step's inputs, found
that the model writer's table lies 7.2 ps at SS above its own session's check
at the skid registers whose ``D`` logic ends in an AO332, whatever the clock
driver, slews, parasitics or derates of the writing session. A driver on
``core_clk`` or a set input transition gave a byte-identical model. The row
stays with its figure.

Run 029
-------

Run 029 repeated ``make signoff`` without ``--record`` on a clean checkout of
``d972871``, which has the fix of the make rule, the renewed record and V0
among the held layers, and went on with ``make views``, ``make -k check-views``
and ``make eco2-masks``. ``make signoff`` took 92 min and exited 0:

.. code-block:: text

   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uop_cache_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed (each level)
   PASS  frozen       14 of 14 items passed
   check_floorplan: passed (SPARES_USED=75)
   XPROP PASS: build/eco2/pnr/uop_cache.v, 0 unknown control outputs in 452 core and 83 ring cycles after reset

Both DEFs are byte for byte those of run 028 (and release 2.1's of run 025),
every project check of both levels passed, and ``make -k check-views`` failed
only on the ``op_ready`` figure, as in run 028.

What was not run
----------------

``make hold-compare`` and ``make clock-report`` were not run on the ECO level,
since the fix adds no clock sink and no hold cell. Pattern generation and fault
grading for the new netlist were not run.
