Release 1.0: sign-off and hand-off views
========================================

This is the run that Release 1.0 is made from. On a clean checkout of commit
``099357a`` we ran ``make signoff SIGNOFF_FLAGS=--record``, then ``make
views``, ``make check-views``, ``make check-views-selftest``, ``make
check-selftest``, ``make check-floorplan-def``, ``make path-report``, ``make
clock-report`` and ``make layout-picture``. The Release 1.0 commit adds only
documents, run records and the picture to ``099357a``. The layout is the one of
run 007, rebuilt from the same scripts, and every layout and timing figure
equals run 007's. The bench is the newer one, with resets at their minimum
lengths in both random runs.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The sign-off took 34 minutes on eight jobs. The goals read 7 cycles of hit
latency, 1,000 lines per 1,000 cycles, 7.68 G ops/s and a die of 49,744 um2
against the frozen outline's 49,744. Mutants were caught 29 of 30 (one more
proved equivalent) and 19 of 20 in the control logic, and coverage was 100% of
563 lines and 289 branches.

.. list-table:: Release figures (sign-off and the project's checks)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - SS
     - FF
   * - setup WNS, func
     - +63.3 ps
     - +277.9 ps
   * - setup WNS, shift
     - +552.7 ps
     - +804.8 ps
   * - hold WNS, func and shift
     - +34.5 ps
     - +13.7 ps
   * - mean ``core_clk`` arrival at the registers
     - 400.5 ps
     - 233.3 ps
   * - port register skew, ``core_clk``
     - 18.4 ps
     -
   * - idle ratio of standard-cell power
     - 8.6%
     - 7.3% at TT

At TT, setup is +202.3 ps in func and hold +21.5 ps. The static drop is 1.05%
on ``VDD``, 1.04% on ``VSS`` and 0.10% on ``VDD_SENSOR``, power on
``test=workload`` at TT 62.7 mW (48.7 mW of it the macros' 2 mW each), and
the SLVT share 0.9% of 59,776 cells.

.. code-block:: text

   XPROP PASS: rtl, 0 unknown control outputs in 452 core and 92 ring cycles after reset
   XPROP PASS: build/synth/uop_cache.v, 0 unknown control outputs in 452 core and 92 ring cycles
   REGION PASS: 2855 cycles checked (137 with a ring access pending, 15 skipped) [test=idle]
   REGION PASS: 13186 cycles checked (1632 with a ring access pending, 15 skipped) [test=ring_flush]
   SCAN PASS: 16 chains, 12314 flops, 2278 bits checked, each at scan_out after exactly its chain length
   SLVT PASS: 0.9% of 59776 standard cells are SLVT (limit 35%; RVT 56603, LVT 2663, SLVT 510)
   IDLE PASS: standard-cell power at TT 1.405 mW idle against 19.161 mW under the workload, 7.3%
   IDLE PASS: standard-cell power at SS 1.332 mW idle against 15.439 mW under the workload, 8.6%
   IR PASS: worst static drop 1.05% on VDD (VDD 1.05%, VSS 1.04%, VDD_SENSOR 0.10%)
   CHECKS SELFTEST PASS: every check failed on its bad input
   check_floorplan: passed

Hand-off views
--------------

``make views`` wrote the views into ``build/handoff/`` in 42 s: the GDS, the
abstract LEF, the pin order, the netlist, the SPEF, Liberty timing models at SS,
TT and FF (each from a session of its own), the constraints of ``func`` and
``shift``, and beside them the sensor's LEF, its three Liberty views and its
simulation model. ``doc/integration.rst`` describes each.

Before this release the read-back found faults in the views themselves. The
written constraints named the slow library in all 741 driving cells, so they
could not be read at TT or FF, and they had lost the derates. Only the
functional mode was written, the abstract marked the clock pins as signals,
and the sensor's views were not in the hand-off folder. The views now write
each mode in a session of its own, drop the library name, carry the derate
lines over from the source constraints and mark the clock pins. The models'
clock-to-output arcs carry no derate while their setup and hold checks do, so
the integration notes tell the chip to derate the model's cell delays and not
its checks. With that, the models matched the block within 0.9 ps on the
layout before the clock tree was reworked.

``make check-views`` read the views back as the chip would.

.. code-block:: text

   VIEWS PASS: 44 checks on the abstract, GDS, pin order, models and sensor views in build/handoff
   MODEL FAIL: SS: 1 of 58 figures differ by more than 5 ps, such as hold at op_ready 278.6 ps in the block, 285.6 in the model
   MODEL PASS: TT, 58 figures within 5.0 ps of the block's own timing, worst +4.39 ps
   MODEL PASS: FF, 58 figures within 5.0 ps of the block's own timing, worst +3.16 ps
   VIEWS SELFTEST PASS: each read-back failed on its doctored view

The layout read-back passed: every pin of the abstract stands in the GDS and
the pin order on its planned edge and layer, the sensor halo is blocked on M1
to M5 in the abstract and free of shapes in the GDS, and ``VDD_SENSOR`` has its
own pins and bump points. The models agree with the block at every figure but
one. The hold that ``op_ready`` needs after the clock edge reads 7.0 ps more in
the SS model than in the block (4.4 ps at TT, 3.2 ps at FF, against a tolerance
of 5 ps), while the other 57 figures at SS agree within 0.7 ps. The model is
the pessimistic one, so a chip that meets it meets the block. In the block this
hold is set by the skid buffer's ``op_count[3]`` through 154 ps of logic. The
model's table lies a fixed 7.1 ps above the block's own check for falling data
at every slew tried, and still 7.4 ps above in a model written without derates,
while the tables of the other inputs equal the block's checks. So the offset
comes from how the model writer characterizes this one pin, and we have not
found why. A model that OpenROAD's own writer made from the same DEF, SPEF and
constraints was further off (all 58 figures at SS over 5 ps, setup at
``fetch_valid`` 4.6 ps against the block's 38.7 ps), so the views keep the
writer of the layout flow. The check stays as it is and fails at SS, and the miss is listed in
the README.

Figures from the views, for the integration notes:

.. list-table:: Clock insertion at the registers, from ``make check-views``
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``core_clk``, range and mean
     - ``ring_clk``, range and mean
   * - SS
     - 297.7 to 444.4 ps, mean 398.6 ps
     - 163.7 to 196.5 ps, mean 180.2 ps
   * - TT
     - 216.9 to 325.0 ps, mean 292.3 ps
     - 122.2 to 145.4 ps, mean 134.0 ps
   * - FF
     - 170.6 to 256.7 ps, mean 231.2 ps
     - 98.5 to 117.5 ps, mean 108.0 ps

The ranges take in the macro clock pins, which the tree builds early on
purpose, and the derates.

Repeat at the release commit
----------------------------

Run 009 repeated the same sequence on a clean checkout of the release commit
``b11700d``. It gave SIGNOFF PASS with every sign-off figure equal to run 008's
(only the bench's run time differed), the same project check verdicts, the same
``make check-views`` result (VIEWS PASS, the model read-back failing at SS on
``op_ready`` alone), and a routed DEF, pin order and SS timing model identical
byte for byte to run 008's. ``runs/signoff.csv`` came out unchanged.

What was not checked
--------------------

No timing model is written for scan shift, so the chip times shift from the
netlist. The block and the models are timed by the same timer, so a fault that
the model writer and the timer share would not show. The router's access to
the abstract's pins is not checked, and the SRAM and sensor cells of the GDS
are empty (the chip merges their owners' layout). Figures that rest on the
SRAMs' typical-only views are estimates.
