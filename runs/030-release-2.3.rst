Runs 030 to 032: release 2.3, the next base layout
==================================================

Release 2.3 builds the block again from RTL that holds release 2.2's
saturating counters, with the clock tree and the spare clusters changed as
the specification describes (section Clock tree, Tree and hold from release
2.3, and section Spare cells, Places). Each run started from a clean
checkout, with ``build/`` empty, and ran ``make signoff`` followed by
``make views``, ``make -k check-views``, every selftest, the floorplan check,
the spare, path, hold and clock reports, the picture and the idle detail, and
compared the hand-off's pins, abstract and SDC with release 2.2's (run 028).

* Run 030, on ``edd4ade`` with ``--record``, built the tree from x8 and
  larger buffers throughout. It signed off, and every project check and
  ``make -k check-views`` passed, but the standard cells took 22.330 mW at
  TT against release 2.2's 21.698 mW, the idle ratio rose to 6.1% and 8.2%,
  the tree had 1,171 buffers and the fill bus 164 delay cells. It is not the
  release.
* Run 031, on ``6f59c4c`` with ``--record``, is the release run. Only the
  leaves may use BUFx4 again. ``make signoff`` exited 0 after 37 min.
* Run 032, on ``39392d8`` without ``--record``, repeated ``make signoff``,
  ``make views`` and ``make -k check-views`` with the renewed record
  compared, and compared its DEF and GDS with run 031's.

Cause and fix
-------------

Release 2.1 grew its tree from 848 to 1,197 buffers and its hold cells from
1,102 to 1,459 by a placement change. ``make clock-report``, which now lists
each leaf, showed the leaves shrinking from a median of 20 sinks to 14 and
the gated branches gaining two levels. The tree builder had met its own
clock slew aim of 37.5 ps everywhere in release 2.1, where in release 2.0 the
line queue's control registers stood in a crowded bank channel and the
builder eased its aim to about 45 ps for the whole tree. Building the tree
again on copies of both placements with those 37 registers moved confirmed
it. The mean insertion follows the F1 branch, 86 to 89 ps behind it in every
layout built, because the builder makes the F1 registers' 90 ps lead by
delaying the rest of the tree. Of the 358 extra hold cells, 280 sat between
the tag records' rows and the line queue's held rows, whose capture branch
went from 10 to 13 levels, and 121 on the fill bus, whose F1 copies came
later against the reference register.

The release sets release 2.0's leaves on purpose: at most 32 sinks, at up to
45 ps of slew at the registers. The levels above the leaves use BUFx8 and
larger, because a BUFx4 on the way to the west edge took 61 ps in one stage,
and the F1 branch's latency is paid again by the whole tree. The leaves keep
BUFx4 to BUFx12, which run 030 showed to matter for power. The four late
control groups take the first spare clusters, moved again after the
timing-driven placement to their middle registers.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: cell_area_um2=9261 wire_length_um=6.8653e+05 power_mw=69.483
   setup_slack_ns=0.032251 hold_slack_ns=0.003077 timed_endpoints=56380
   IDLE PASS: standard-cell power at TT 1.194 mW idle against 21.065 mW under the workload, 5.7%
   IDLE PASS: standard-cell power at SS 1.359 mW idle against 17.185 mW under the workload, 7.9%
   IR PASS: worst static drop 1.38% on VSS (limit 2%; VDD 1.23%, VSS 1.38%, VDD_SENSOR 0.10%)
   KEEPOUT PASS: no wire or via of M1, M2, M3, M4, M5 in the sensor or its 4.0 um halo
   SLVT PASS: 4.7% of 58952 standard cells are SLVT (limit 35%)
   BENCH-960 PASS: 12 runs at 1.041667 ns
   MODEL PASS: SS, 54 figures within 5.0 ps of the block's own timing, worst -2.50 ps
   hold compare: flow minus sign-off, at most 8.3 ps (u_fill_packer.f2_addr[0]$_DFF_P_/D),
   99th percentile 5.3 ps, mean -1.0 ps

The worst setup path is the F1 gate enable from ``fill_valid`` (+32.3 ps at
SS, ``runs/031/worst_paths.txt``), and the worst hold the F1 to F2 copy into
``f2_addr[0]`` (+3.1 ps at FF). ``runs/031/`` holds the verdict and check
lines, the clock report's three tables, the hold comparison, the path report,
the spare report and the idle detail.

Against release 2.2
-------------------

.. list-table:: Release 2.2 (run 028) and release 2.3 (run 031)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.2
     - Release 2.3
     - Target
   * - clock buffers, both clocks
     - 1,197
     - 848
     - at most 848
   * - mean ``core_clk`` insertion of the sinks at SS
     - 462.3 ps
     - 414.0 ps
     - at most 437.3 ps
   * - hold cells
     - 1,459
     - 1,339
     - at most 1,102
   * - of them on the fill bus
     - 121
     - 0
     - at most 121
   * - hold margin against the largest flow-to-sign-off difference
     - 9 ps against 5.2 ps (1.7 times)
     - 9 ps against 8.3 ps (1.1 times)
     - at least twice
   * - worst hold at FF
     - +5.0 ps
     - +3.1 ps
     - at least 0
   * - worst setup at SS, and its class
     - +35.4 ps
     - +32.3 ps, the F1 enable
     - at least 0
   * - block power at TT
     - 69.88 mW
     - 69.48 mW
     - not above
   * - standard cells at TT, workload and idle
     - 21.698 and 1.195 mW
     - 21.065 and 1.194 mW
     - none
   * - idle ratio TT and SS
     - 5.5% and 7.6%
     - 5.7% and 7.9%
     - not above
   * - placed cells, spares among them
     - 59,360 (580)
     - 58,952 (580)
     - none
   * - standard-cell area
     - 9,292 um2
     - 9,261 um2
     - none
   * - late groups' middle register to a free spare (line queue, packer
       close, lookup control, ring and sensor)
     - 0.4, 2.8, 7.4 and 6.9 um
     - 0.9, 0.4, 1.3 and 6.7 um
     - at most 10 um
   * - median over the groups' registers
     - 2.7, 9.9, 8.8 and 8.3 um
     - 1.9, 3.4, 5.6 and 7.5 um
     - none
   * - static drop VDD, VSS, ``VDD_SENSOR``
     - 1.17, 1.21 and 0.10%
     - 1.23, 1.38 and 0.10%
     - at most 2%

Release 2.2's spare distances are those of release 2.1's layout, measured
with this release's ``make spare-report``, since the ECO used spares.

Three targets are missed, and ``signoff/pending`` holds them with their
figures.

* Hold cells. The F1 to F2 copies need about 600 cells in every layout that
  gives the fill bus its lead, as in release 2.0. The rest move with a few ps
  of skew between large gated branches, the tag records' rows into the line
  queue's held rows (174 sinks) and the bank read registers into the
  crossbar. The trials below tried the leaves, the upper buffers, the F2
  registers built early and the F1 offset. The one with 1,018 cells (F2 50
  ps early) raised the mean insertion to 457.1 ps, and the builder places an
  asked latency only to within 11 to 18 ps, which moves either class by
  hundreds of cells.
* Hold margin. Sign-off reads the F1 to F2 copies up to 8.3 ps worse than
  the flow. On ``f2_addr[0]`` the capture clock arrives 9.3 ps later in
  sign-off, 4.6 ps of it on one long wire of the F2 branch's upper level
  (the same cells, parasitics and corner, read by two timers) and 2 to 3 ps
  at the clock input. Run 030's tree, with larger leaves, gave 4.9 ps, and a
  trial layout 4.0 ps. The margin stays at 9 ps, since twice 8.3 ps would pad
  every copy again. The worst hold in sign-off is +3.1 ps.
* Idle ratio. The idle power is release 2.2's (1.194 mW at TT), and the
  ratio rises because the workload takes 0.63 mW less.

Trials of the tree
------------------

The trials ran the clock tree and route stages on copies of one placement
each, with the flow's own scripts and four threads, and were read with ``make
clock-report`` on their routed layouts. Buffers count both clocks' trees,
insertion is the mean of the ``core_clk`` sinks at SS, and setup is the
route stage's own worst slack at SS. The three placements differ only in the
spare step: late clusters at the group centroids (P1), at the middle
registers (P2), and moved again after the timing-driven placement (P3, the
release's).

.. list-table:: Tree trials on the folded RTL
   :header-rows: 1
   :widths: 8 40 10 11 10 10 11

   * - Place
     - Tree settings
     - Buffers
     - Insertion (ps)
     - Hold cells
     - Fill bus cells
     - Setup (ps)
   * - P1
     - release 2.2's (leaves to the builder's aim, x4 to x12)
     - 1,121
     - 450.1
     - 1,394
     - 225
     - +8.9
   * - P1
     - leaves of 32 sinks at 45 ps
     - 827
     - 415.6
     - 1,473
     - 35
     - +20.9
   * - P1
     - the same, F2 registers asked 50 ps early
     - 862
     - 457.1
     - 1,018
     - 67
     - +17.9
   * - P1
     - the same, F1 asked 80 or 85 ps early instead of 90
     - 810, 808
     - 440.9, 453.4
     - 1,492, 1,732
     - 437, 373
     - +25.7, +32.0
   * - P2
     - leaves of 32 at 45 ps, x8 and larger throughout
     - 1,075
     - 417.1
     - 1,117
     - 110
     - +10.3
   * - P2
     - the same without the F1 request
     - 793
     - 434.8
     - 1,754
     - 1,205
     - +50.1
   * - P3
     - release 2.2's
     - 1,116
     - 445.7
     - 1,333
     - 255
     - +17.8
   * - P3
     - leaves of 32 at 45 ps, x4 to x12
     - 769
     - 453.3
     - 1,244
     - 1
     - +20.7
   * - P3
     - leaves of 32 at 45 ps, x8 and larger throughout (run 030)
     - 1,171
     - 413.7
     - 1,280
     - 164
     - +5.9
   * - P3
     - the same, F1 asked 95 ps early
     - 1,171
     - 455.8
     - 1,378
     - 11
     - +13.1
   * - P3
     - leaves of 32 at 45 ps from x4, upper levels x8 and larger (run 031)
     - 848
     - 414.0
     - 1,339
     - 0
     - +30.1
   * - P3
     - the same with at most 80 or 50 um between tree cells
     - 930, 1,153
     - 490.6, 604.0
     - 1,562, 2,325
     - 197, 582
     - +8.2, -30.4

Run 032
-------

Run 032 gave SIGNOFF PASS with 29 checks passed and the record compared
(31 of 31 figures), and ``make signoff``, ``make views`` and ``make -k
check-views`` exited 0. ``cmp`` finds its finished DEF equal to run 031's.
The two GDS files have the same size and differ in 1,144 bytes, and
KLayout's layout comparison finds their cells and shapes identical, so the
bytes are the files' time stamps.

.. code-block:: text

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF_TARGET_EXIT 0
   VIEWS_TARGET_EXIT 0
   CHECK_VIEWS_EXIT 0
   DEF_CMP_031_EXIT 0

Spares and keep-out
-------------------

``make check-floorplan-def`` passed with every limit of release 2.1 and the
late groups' 10 um, and ``make spare-report`` lists the 29 clusters of 20
cells (``runs/031/spare_clusters.txt``). The late clusters are ``spare_c00``
to ``spare_c03``. A small gate of a fix on the line queue's counters, the
packer's close registers or the lookup's control now has a cluster within
1.3 um of the group's middle register, and half of each group's registers
lie within 1.9 to 5.6 um of a free spare. The ring and sensor registers
stand mostly in pair B's channel beside the sensor, where no cluster may
stand, so their cluster is 6.7 um from the middle register. ``make
check-keepout`` found no shape of M1 to M5 in the sensor or its halo on the
finished DEF.

Hand-off
--------

``make views`` and ``make -k check-views`` passed at every corner in both
modes (44 checks, and every model within 5 ps of the block's own timing).
With the timing model sessions timing the inputs of a gate that one port
reaches one by one, the models' hold at ``op_ready`` is 308.5 ps at SS and
238.6 ps at TT against the block's 311.0 and 238.0 ps, and the item of
releases 2.1 and 2.2 in ``signoff/pending`` is closed. ``cmp`` finds the pin
order and the abstract byte for byte equal to release 2.2's, and the three
SDC files differ from release 2.2's only in the register named as the mean
clock arrival (``u_bank_array.g_slot[1].read_data[15]`` for ``core_clk`` and
``u_ring_node.rdata_q[27]`` for ``ring_clk``).

Not run or not checked
----------------------

No trial fix was timed on the new spare clusters. The scan patterns were not
generated again; the chains shift and the scan check passes on the new
netlist. The hold figures of the trials are the route stage's own. Besides runs 030
and 031, only sign-off's slack and electrical checks ran, on two trial
layouts (the leaves of 32 at 45 ps with x8 and larger on P2 and P3).
