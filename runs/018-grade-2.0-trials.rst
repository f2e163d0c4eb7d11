Runs 018 and 019: release 1.3 at 937.5 ps, and the split port gates
======================================================================

Run 018 laid out release 1.3's RTL and flow again with ``core_clk`` at 937.5
ps in the constraints (commit ``ee9e256``), so that synthesis and repair
worked to the new period. ``make finish``, ``signoff run --only
slack,electrical`` and ``make path-report`` ran in ``build/``. Setup failed
at one class only, and every register to register class kept at least 75 ps.

.. code-block:: text

   figures: period_ns=0.9375 setup_slack_ns=-0.02309 hold_slack_ns=0.006232
   SIGNOFF FAIL uop_cache (not signed off): 1 passed; failed: slack
   fill inputs        -23.1  73.2  9.6%  2  fill_valid -> u_fill_packer.u_f1_gate.u_icg/ENA
   op_ready input      52.1 105.2 10.6%  4  op_ready -> u_output_skid.g_lane[6].u_output_gate.u_icg/ENA
   F2 packer loop      78.8 782.3  4.8% 22  u_fill_packer.landed_high[0]/QN -> u_fill_packer.line_slots[195]/D

The worst path of every class at SS and FF is in ``runs/018/worst_paths.txt``.

Cause
-----

A clock gate's enable is checked at the gate's own clock pin. The F1 gate
drove the 661 F1 registers along the west edge through a root buffer and two
levels of leaf buffers, so the tree builder put its clock pin at 151.7 ps,
300 ps ahead of the reference register (451.9 ps) and about 200 ps ahead of
its own registers, which are built 90 ps early for the fill bus's hold.
``fill_valid`` had 437.5 ps less those 300 ps, less the 68 ps setup of the
gate's enable, and its 92 ps of buffers and the AND with ``fill_ready`` did
not fit. The output lane gates stood about 160 ps ahead of their registers.

Trials
------

Each trial is the same commit with one change, laid out from synthesis with
``make finish`` in a folder of its own, and judged by ``signoff run --only
slack,electrical`` and ``make clock-report``. Slacks are sign-off's at SS,
hold cells are the route stage's.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Change
     - F1 enable
     - ``op_ready``
     - Hold cells
     - On ``fill_ops``
     - Clock gates
   * - none (run 018)
     - -23.1
     - 52.1
     - 926
     - 0
     - 94
   * - the tree builder's own gate copies
     - no copy made
     -
     -
     -
     - 94
   * - F1 gate split, at most 48 a copy
     - +6.5
     -
     - 965
     - 0
     - 107
   * - F1 and lane gates split, 48
     - +7.4
     - 57.3
     - 1,263
     - 295
     - 155
   * - F1 and lane gates split, 24
     - -4.7
     - 50.8
     - 1,208
     - 98
     - 217
   * - split, 48, enable ``fill_valid`` alone (run 019)
     - +37.4
     - 43.3
     - 1,102
     - 0
     - 155
   * - split, 24, enable ``fill_valid`` alone
     - +21.1
     - 59.9
     -
     -
     - 217
   * - F1 gate alone split, 48, ``fill_valid`` alone
     - +24.9
     -
     - 1,397
     - 284
     - 107
   * - the same, F1 offset -95 ps
     - +27.7
     -
     - 1,275
     - 0
     - 107
   * - the same, F1 offset -100 ps
     - +14.0
     -
     - 1,559
     - 0
     - 107

The split moved each F1 gate's clock pin about 110 ps later (265.4 ps with
both splits), but ``fill_valid`` then reaches 14 enables along 212 um of
the edge, which took an AND and three more buffers (155 ps of data), and the
tree as a whole came out 20 to 25 ps later, which moves the reference. The
net gain was 30 ps. Copies of 24 gave none, because the tree builder still
put a root and a leaf buffer under each copy, and the enable had twice the
load. With the enable on ``fill_valid`` alone the AND went, and the F1
enable kept 37.4 ps. ``f1_valid`` still takes ``fill_valid & fill_ready``,
so no group loaded in reset reaches F2.

Splitting the lane gates moved their clock pins about 40 ps later and gave
it back in the enables' fan-out to 64 gates, so ``op_ready`` kept 43 to 60
ps across the trials against 52.1 ps unsplit. It does not pay for itself on
that path. We kept it because the layout with both splits had the best F1
enable and the fewest hold cells of all trials, and the F1-only layout lost
both (below).

The fill bus meets hold at FF only by the F1 registers' lead over the
reference, about 45 to 55 ps at FF. The copies spread the F1 arrivals at FF
over about 12 to 16 ps, and in three trials some copies came late enough that
the route stage padded 98 to 295 ``fill_ops`` bits. A larger offset removes
that risk and moves the cells to the copies from F1 to F2 instead (88 more at
-95 ps, 375 more at -100 ps) and costs the enable 10 to 23 ps. We kept -90
ps. In the chosen layout the fill bus has no hold cell and its worst hold in
sign-off is 10.8 ps, 1.8 ps above the flow's margin, so a change of the tree
can bring those cells back. This is listed as a weakness.

Run 019 is the chosen settings in ``build/`` at commit ``1f403fd``. Its
sign-off slack and DEF are those of the trial, and its path report and clock
report gave the figures of the table. The same layout came out of the clean
checkout of run 020 (``runs/020-release-2.0.rst``).

During the trials the buffer command of the placement stage left seven inputs
without their port buffer (``ring_in[7]`` and ``scan_in[6]`` among them)
after the enable change. Repair later replaced their unprotected buffers by
inverter pairs, and the route stage's port check stopped. The placement stage
now adds any missing port buffer itself (commit ``10b707d``).

Not run
-------

The trials ran no bench, equivalence, power or drop analysis and no hold
comparison. Run 020 ran them on the chosen layout.
