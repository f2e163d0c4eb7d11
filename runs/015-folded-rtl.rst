Run 015: the folded RTL signed off, with the pins placed afresh
================================================================

This run was meant as release 1.3's and is not released. The comparison of its
hand-off views with release 1.2's, after the run, found 752 of the 1,989 pins
elsewhere: the pin step placed them afresh for the folded netlist, while the
pins and their order must stay those of release 1.2. Release 1.3 is run 016
(``runs/016-release-1.3.rst``), with the pins placed from a frozen list. The
bench, the mutants, the checks inside the design and the margin's first
measurement below stand for release 1.3 as well, since they do not depend on
the pins.

Release 1.3 folds release 1.1's DISABLE patch into ``rtl/`` and ``tb/`` unchanged,
so the block has one level again, makes the bench pass at the next speed
grade's core period of 0.9375 ns as well as at 1.041667 ns, answers the three
mutants that the bench did not catch, and lays the folded RTL out again from
synthesis with release 1.2's flow. On a clean checkout of commit ``5e1d097``
we ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt the block from
the RTL to GDS, ran the sign-off command, the project's checks and ``make
bench-fast``, in 36 minutes. Then ``make views``, ``make -k check-views``,
``make check-views-selftest``, ``make check-selftest``, ``make
bench-fast-selftest``, ``make prove-fault-17``, ``make
prove-fault-17-selftest``, ``make check-floorplan-def``, ``make path-report``,
``make hold-compare``, ``make clock-report`` and ``make layout-picture``.
Every one of them exited 0. Its layout is that of the trial m9 below, DEF for
DEF. ``make idle-detail``, added after the run, was then run on this run's
build and on run 013's ECO level, with that level's netlist, parasitics and
idle dump.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   PASS  mutants      2 of 2 items passed
           note: survivor 17 (all): rtl/fill_occupancy.v:397: bit 0 of a constant inverted ...
           note: survivor 29 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_tag_lookup.u_plru.node_bits ...
           note: survivor 93 (control): rtl/sensor_if.v:74: u_sensor_if.ring_pending inverted
   PASS  clocks       16 of 16 items passed
           note: 661 listed registers are not held to the mean arrival
   BENCH-FAST PASS: 12 runs at 0.9375 ns

The record check wrote the block's figures into ``runs/signoff.csv``. The
rows of the former ECO level stay there as they were written in run 013.

The fold
--------

``eco/rtl.patch`` and ``eco/bench.patch`` went into ``rtl/`` and ``tb/`` as
they were (commits ``a9c54f3`` and ``7560f9a``). Synthesis of the folded RTL
gives the same netlist summary as the ECO level's resynthesis in run 013:
47,943 cells, 12,315 flip-flops and 94 clock gates. The ECO level's
configuration, limits copy, patches, layout stage and make rules are gone. The
idle estimate with DISABLE holding a line is now ``make check-idle-disabled``,
part of ``make checks``.

The bench at two clock ratios
-----------------------------

With ``+period_ns=0.9375`` added to every run, the folded bench failed
``test=ring_flush`` on its own stimulus check (``DISABLE writes met only
install contexts 1110111``), since its writes were timed by waits that suited
one clock ratio. The run now aims each flush and DISABLE write from the last
edges of both clocks and holds its traffic back to the cycle that performs the
write, and every CACHE_CTRL write must be performed in the cycle that its
request edge gives (specification, sections Ring crossing and Test plan).

.. list-table:: Bench runs on the RTL
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - 1.041667 ns
     - 0.9375 ns
     - core cycles, both periods
   * - release 1.2's ECO bench
     - 12 of 12
     - 11 of 12
     - 153,188 / 161,992
   * - release 1.3
     - 12 of 12
     - 12 of 12
     - 155,381 / 171,255

The sign-off bench and gatesim passed (16 and 24 items), and so did ``make
bench-fast`` (12 runs at 0.9375 ns, 10 s on 8 threads). ``make
bench-fast-selftest`` fails the bench on a sensor interface whose DISABLE
takes effect a cycle late and one where it takes effect a cycle early, five runs
each, with ``CACHE_CTRL write performed in cycle``. The old bench failed two
runs on the late copy, and those only through the flush in the same word.
Every minimum reset length still holds at 0.9375 ns. The tightest is a core
reset alone against one ring period (5.63 against 5 ns, specification, section
Resets). The 15-cycle hold-off alone is 2.8 ring cycles at 0.9375 ns, and the
reset ahead of it leaves 6.9 ns over what it must cover.

Mutants
-------

The draw is that of run 013's ECO level. 28 of 30 are caught over all
modules and 19 of 20 in control logic, against bars of 26 and 14. No port
sequence can show any of the three survivors, so each has its own test
(specification, section Test plan).

.. list-table:: Survivors and their tests
   :header-rows: 1
   :widths: 28 36 36

   * - Mutant
     - Why no port shows it
     - Test, and its result in this run
   * - 17, landing option 1 of op 1's immediate compared without the added
       one
     - option 1 is taken only when op 0 is wide, and its position is then at
       least 2
     - ``make prove-fault-17``: PROOF PASS, equal at every output of
       ``fill_occupancy``; the same change in option 0 differs at
       ``fields_next[32]`` (selftest)
   * - 29, the PLRU tree of set 35 left out of the core reset
     - a tree is read only after all eight ways of its set have been
       installed since the reset, and those touches rewrite all seven nodes
     - ``make check-plru-reset``: PLRU PASS in three runs, 9, 8 and 9 sets
       cleared from nonzero; fails on ``tests/cases/plru_tree_reset_skip.v``
   * - 93, the ring term of the region clock enables inverted
     - no register behind the packer and lookup gates needs the term, the
       flush having its own
     - ``make check-region-clocks``: REGION PASS, 137 and 2,718 edges on the
       ring term alone; fails on the term inverted (5,520 mismatches)

Layout trials
-------------

The folded netlist was laid out with release 1.2's flow, offset and margin
first (m12, also signed off in full before the release run). We judged
each trial with ``make clock-report`` at routing, and m12 and m9 with
sign-off's timing as well.

.. list-table:: Trials on the folded netlist (hold cells by class at routing)
   :header-rows: 1
   :widths: 14 42 11 11 11 11

   * - Trial
     - Change
     - Hold cells
     - Input ports
     - Between branches
     - SS insertion (ps)
   * - m12
     - release 1.2's flow (F1 offset -90 ps, margin 12 ps)
     - 1,262
     - 331
     - 876
     - 285 to 394
   * - off95, off100
     - F1 offset -95 and -100 ps
     - 1,344, 1,247
     - 198, 67
     - 1,086, 1,121
     - 284 to 403, 284 to 407
   * - off105, off120
     - F1 offset -105 and -120 ps
     - 1,446, 1,771
     - 56, 60
     - 1,326, 1,641
     - 318 to 449, 345 to 493
   * - pb
     - m12 with a delay cell as the port buffer where hold is short
     - 1,118 and 303
     - 490
     - 876
     - 285 to 394
   * - m8, m9
     - margin 8 and 9 ps
     - 660, 763
     - 172, 221
     - 468, 517
     - 285 to 394

In m12 the fill bus came out 3.3 ps short of the 12 ps margin before repair
(``fill_ops[599]``: reference register at 198.1 ps early, F1 register at
194.3 ps late, at FF), so 226 of its bits got a cell. The tree builder gave
the F1 registers the same arrival whatever offset it was asked for, and a
larger offset only built the rest of the tree later, which raised the cells
between branches. The delay cell as port buffer left most of the bus short
still and was dropped. On m12 ``make hold-compare`` found sign-off at most
4.1 ps worse than the flow at FF (``f2_ops[98]``), 3.2 ps at 99% of the 1,069
ends under 30 ps, and 2.4 ps better on average. The margin was set to 9 ps,
twice that, and on the layout of m9 (this run) the comparison gives:

.. code-block:: text

   hold compare: 1069 ends under 30 ps in the flow, which lists ends up to 110.8 ps
   hold compare: flow minus sign-off, at most 3.6 ps (u_fill_packer.f2_ops[432]$_DFF_P_/D), 99th percentile 2.9 ps, mean -3.1 ps, least -9.3 ps
   hold compare: least slack, flow 9.1 ps, sign-off 6.7 ps

With the lower margin the repair put a delay cell on the part of
``fill_valid`` that the F1 gate's enable shares, which took that check from
55.6 ps (m12) to 17.7 ps at SS. It is still the block's worst setup path.

Before and after
----------------

.. list-table:: Release 1.2's ECO level (run 013) against run 015
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2
     - Run 015
   * - hold cells in all
     - 1,040
     - 763
   * - at input ports / between branches
     - 65 / 940
     - 221 / 517
   * - at scan inputs / within a branch / macro inputs / outputs
     - 22 / 13 / 0 / 0
     - 7 / 18 / 0 / 0
   * - placed standard cells, area (um2)
     - 55,195, 9,022
     - 55,302, 9,036
   * - wire length (um)
     - 661,307
     - 679,003
   * - standard-cell power on ``test=workload``, TT (mW)
     - 18.25
     - 18.77
   * - power of the block on ``test=workload``, TT (mW)
     - 61.89
     - 62.30
   * - ``core_clk`` insertion at the registers, SS, mean (range, ps)
     - 395.0 (272.6 to 456.2)
     - 364.3 (255.0 to 414.1)
   * - ``core_clk`` insertion at the registers, FF, mean (range, ps)
     - 229.2 (162.8 to 259.9)
     - 214.9 (160.0 to 244.9)
   * - clock buffers
     - 756
     - 737
   * - setup WNS, func SS / TT / FF, shift SS (ps)
     - +64.0 / +193.4 / +267.9 / +469.9
     - +17.7 / +172.4 / +254.6 / +585.3
   * - hold WNS, both modes, SS / TT / FF (ps)
     - +28.3 / +19.1 / +8.1
     - +25.3 / +14.6 / +6.7
   * - idle ratio, TT / SS
     - 4.7% / 6.8%
     - 6.3% / 8.4%
   * - idle ratio, DISABLE holding a line (estimate), TT / SS
     - 6.4% / 8.6%
     - 8.0% / 10.1%
   * - static drop, VDD / VSS / VDD_SENSOR
     - 1.03 / 0.93 / 0.10%
     - 1.51 / 1.03 / 0.10%
   * - SLVT share
     - 3.3%
     - 3.4%

Causes of the rises. The placement is new, where release 1.2's ECO level kept
release 1.2's placement of a netlist without DISABLE and added 19 cells. The
placer put the F1 registers further from the west edge's fill pins, so the
buffers of the 608 ``fill_ops`` pins drive 3,245 fF of wire against 475 fF
(``make idle-detail``, on both layouts). The bench drives random data on the
idle buses in every cycle, and the 739 input port buffers took 0.633 mW of the
1.190 mW of idle power at TT, against 0.323 mW in release 1.2, with the same
2,300 changes of each bus in the window. Every other kind of cell is within
0.031 mW of release 1.2's. Under the workload the combinational switching
rose from 5.04 to 5.66 mW, with 2.7% more wire in all. The worst static drop
on ``VDD`` moved to a root clock buffer of the lookup region in the channel at
x = 36 um, y = 188 um, beside a tag bank's gate (1.51% against 1.03%, limit
2%). Setup at SS fell to the F1 gate enable, above.

Worst paths
-----------

``make path-report`` read the sign-off run's own inputs (``runs/015/worst_paths.txt``).

.. code-block:: text

   func SS setup                     slack     data   wire depth  startpoint -> endpoint
   fill inputs                        17.7    157.3   9.8%     6  fill_valid -> u_fill_packer.u_f1_gate.u_icg/ENA
   op_ready input                     58.0    199.7   7.7%     5  op_ready -> u_output_skid.g_lane[7].u_output_gate.u_icg/ENA
   T5 S5 to S6 (crossbar)            166.4    737.7   4.1%     9  u_bank_array.s5_resp/QN -> u_field_crossbar.g_lane[6].lane_ops[95]/D
   DISABLE register in               259.5    727.5   3.7%    10  u_core_reset.u_sync.stage2_q/QN -> u_sensor_if.cache_disable/D
   func FF hold
   T5 S5 to S6 (crossbar)              6.7     59.4   2.0%     1  u_bank_array.g_slot[6].read_data[42]/QN -> u_field_crossbar.g_lane[6].lane_ops[130]/D
   fill inputs                         7.7     13.5   0.7%     1  fill_ops[321] -> u_fill_packer.f1_ops[321]/D
   fetch inputs                        9.0     57.4  16.0%     2  fetch_addr[0] -> u_tag_lookup.s0_addr[0]/D
   DISABLE register out               52.5     81.1   7.9%     1  u_sensor_if.cache_disable/QN -> u_fill_packer.u_line_queue.occupied[0]/D
   shift FF hold
   chain flop to flop                  7.5     40.0   0.2%     0  u_fill_packer.u_line_queue.g_entry[1].slots[113]/QN -> u_fill_packer.u_line_queue.g_entry[1].count[1]/SI

Project checks and views
------------------------

.. code-block:: text

   PLRU PASS: 5 core resets, 49 cycles in reset checked, 33 nonzero trees cleared, 9 of 64 sets cleared from nonzero (0 1 2 3 4 5 6 7 50)
   REGION PASS: 31147 cycles checked (3480 with a ring access pending, 15 skipped), edges packer 11456 (3480 during ring accesses, 2718 on the ring term alone), ...
   SCAN PASS: 16 chains, 12315 flops, 2277 bits checked, each at scan_out after exactly its chain length
   SLVT PASS: 3.4% of 55302 standard cells are SLVT (limit 35%; RVT 50462, LVT 2953, SLVT 1887)
   IDLE PASS: standard-cell power at TT 1.190 mW idle against 18.769 mW under the workload, 6.3%
   IDLE PASS: standard-cell power at SS 1.288 mW idle against 15.281 mW under the workload, 8.4%
   IDLE PASS: standard-cell power at TT 1.497 mW idle with u_packer_gate.u_icg running ..., 8.0%
   IDLE PASS: standard-cell power at SS 1.540 mW idle with u_packer_gate.u_icg running ..., 10.1%
   IR PASS: worst static drop 1.51% on VDD (limit 2%; VDD 1.51% (10.5 mV), VSS 1.03% (7.23 mV), VDD_SENSOR 0.10% (0.727 mV))
   VIEWS PASS: 44 checks on the abstract, GDS, pin order, models and sensor views in build/handoff
   MODEL PASS: SS, 54 figures within 5.0 ps of the block's own timing, worst +2.54 ps
   MODEL PASS: TT, 54 figures within 5.0 ps of the block's own timing, worst +2.01 ps
   MODEL PASS: FF, 54 figures within 5.0 ps of the block's own timing, worst +2.37 ps

The ``op_ready`` hold difference between the SS model and the block of
releases 1.0 and 1.1 did not come back. ``doc/integration.rst`` lists what
changed for the chip.

.. image:: img/uop_cache_layout.png
   :width: 300
   :alt: the routed block of run 015

Unchecked and open
------------------

* The bench was run at 0.9375 ns on the RTL only. The netlists ran at the
  release's period, in sign-off's gatesim.
* The flow-to-sign-off hold comparison was made on two layouts of this netlist
  (m12 and m9). Sign-off's hold at FF is +6.7 ps.
* The F1 gate's enable keeps 17.7 ps of setup at SS, the least in the block,
  with a delay cell on its path.
* 221 hold cells at the input ports and 517 between branches remain. The
  tree builder would not build the F1 registers earlier, and the F1
  registers sit further from the fill pins than in release 1.2.
* The checks inside the design run on the RTL only.
* The open points of earlier releases that this run does not touch stand: the
  line queue's install rate, the SRAM estimates, the empty SRAM and sensor
  cells, and no timing model for scan shift.
