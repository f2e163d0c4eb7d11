================================
Micro-op cache integration notes
================================

The ``uop_cache`` block is placed once for each of the sixteen cores. It is a
hard block of 176.472 x 281.880 um, taller than wide, with the fetch and fill
buses on the west edge, the ops on the east edge, the register ring on the south
edge and the clock, reset and scan pins on the north edge. It holds 24 SRAM
macros and the thermal and droop sensor. The chip supplies two clocks, two
resets, the logic supplies, a quiet sensor supply and the scan signals, and
chains the sixteen caches on one register ring.

The figures below that come from the layout were measured on release 2.1 in
run 025, which builds one level, ``uop_cache``, with ``core_clk`` at 937.5 ps.
Release 2.2 is release 2.1 with a metal-only fix, and its own section gives the
figures of run 028, which builds both levels. Release 2.3, the next base layout,
has its own section with the figures of run 031. Release 2.4 keeps release 2.3's
``uop_cache`` and adds ``uop_cache_short``, the same block in a shorter outline
for a second die, with the figures of run 034 in its own section. Release 2.5
changes the sensor's timing views and the constraints of both levels, with the
figures of runs 038 and 040 in its own section. The sections on earlier releases
give the figures of those releases, and a table or sentence that names another
run gives that run's. Each table names the command that gives its figures.

Release 2.5: the sensor's timing window
=======================================

Release 2.5 changes how the sensor's ``READING`` is timed, and nothing else
that the chip connects to. Every corner's sensor view gives the arc the 250 ps
valid time, the FF view included, and the block's constraints derate its early
delay to 0, so that hold is checked against a change at the clock edge
(section Sensor). The hand-off constraints of both modes and both levels carry
the derate once, in the form of the block's own constraints. Ports, pins and
their order, abstracts, outlines, macro and sensor places, supplies, bump
points, clocks, port budgets and the scan ports are release 2.4's.

.. list-table:: Hand-off views of release 2.5 against release 2.4 (``cmp`` of run 038's views with run 036's)
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - abstracts and pin order
     - none, at both levels
   * - ``uop_cache`` timing models
     - none, in both modes at every corner
   * - ``uop_cache_short`` timing models
     - moved in the last digits of some table entries, with 12 delay cells
       on the sensor's ``READING`` paths made larger and two other hold
       cells left out, inside the block
   * - sensor Liberty views
     - the 250 ps arc at every corner (the FF view had 0 ps), with a comment
       on the early derate
   * - mode constraints
     - the sensor's early derate added (run 040 writes each derate once)
   * - netlists, parasitics, GDS
     - written again. In the base only the names of 566 hold cells and
       their nets differ, and in the derivative 14 hold cells gave way to 12
       others.

``make -k check-views`` read the views of run 040 back at every corner in
both modes at both levels, and every check passed. The placement, the clock
tree and the clock arrivals at the ports' registers are release 2.4's, so the
clock and port tables of the earlier sections still hold.

Release 2.4: the short outline
==============================

``uop_cache_short`` is module ``uop_cache`` laid out a second time, in an
outline of 199.530 x 248.940 um (1.2476:1) instead of 176.472 x 281.880 um, for
a slot that is shorter than the base's. The chip instantiates module
``uop_cache`` from either set of views. Function, registers, resets, clocks,
modes, port budgets, constraints, the pin list with its order, edges and
layers, the sensor, the supplies and the scan ports are the base's. Release
2.3's ``uop_cache`` is unchanged, and its views are those of run 031. Run 034
built both levels from a clean checkout of ``2be3d6e`` and signed both off.

.. list-table:: What differs for the chip between the two levels
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``uop_cache``
     - ``uop_cache_short``
   * - views
     - ``build/handoff/uop_cache.*``
     - ``build/uop_cache_short/handoff/uop_cache_short.*``, with the cell
       ``uop_cache`` inside every one
   * - outline
     - 176.472 x 281.880 um
     - 199.530 x 248.940 um
   * - pin positions
     - release 1.2's, unchanged
     - spread along the short outline's edges from the base's (the pin
       order file gives each centre); op lane i stays in the i-th eighth of
       the east edge, and the fill and fetch buses keep their shares of the
       west edge
   * - macros
     - six-position stacks in two pairs
     - five-position pairs and an east stack of pool words 1 and 2; the
       sensor at (119.70, 124.35) um
   * - ``VDD`` and ``VSS`` on M9
     - 16 and 15 straps, y 0.531 to 281.349 um
     - 18 and 18 straps at x = 9.0 + 10.8k and 14.4 + 10.8k um, y 0.531 to
       248.409 um
   * - bumps
     - 38 ``VDD``, 38 ``VSS``, the sensor's at (119.70, 161.98) um
     - 39 ``VDD``, 39 ``VSS``, the sensor's at (119.70, 124.35) um, on a
       ``VDD_SENSOR`` strap from y 116.352 to 132.352 um; feed points in
       ``signoff/uop_cache_short_power_sources.toml``
   * - clock
     - mean ``core_clk`` insertion at SS 414.0 ps, 848 clock buffers
     - 427.9 ps, 796 clock buffers
   * - worst setup and hold
     - +32.3 ps at SS, +3.1 ps at FF
     - +21.9 ps at SS, +5.6 ps at FF
   * - power at TT
     - 69.48 mW on the hit workload, standard cells idle at 1.194 mW
     - 69.77 mW, standard cells idle at 1.344 mW (6.4%)
   * - static drop
     - 1.23, 1.38 and 0.10% on ``VDD``, ``VSS``, ``VDD_SENSOR``
     - 1.54, 1.45 and 0.10%
   * - scan chains
     - 16 chains stitched by location
     - 16 chains stitched on the short placement, so the order within a
       chain differs; test patterns come from each level's own netlist

The timing models of both levels are read back against their own block timing
(``make -k check-views LEVEL=...``), and every figure agrees within 1.6 ps for
the derivative. The sections below describe the base. They hold for the
derivative with its own file names and the figures of this table.

Release 2.3
===========

Release 2.3 is the next base layout, a drop-in for release 2.2. Its RTL holds
the saturating STATUS counters of release 2.2, which synthesis now builds as
ordinary logic, so the counters' scan flops take their scan inputs from the
chain and their scan enables from the scan-enable tree like every other flop.
The scan capture note of release 2.2 below therefore closes. Run 031 built
release 2.3 from a clean checkout of ``6f59c4c`` and signed it off, with
32.3 ps of setup at SS and 3.1 ps of hold at FF, and run 032 repeated it.

.. list-table:: What changes for the chip
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 2.3 against 2.2
   * - register behaviour
     - None. The STATUS counters saturate as in release 2.2.
   * - GDS
     - Every layer is new, from a new placement and routing in the same
       outline, with the macros and the sensor in release 2.2's places.
   * - netlist and parasitics
     - New: 58,952 placed cells (59,360), 580 of them spares, 848 clock
       buffers (1,197) and 1,339 hold cells (1,459). New SPEF at every
       corner.
   * - timing models
     - New at every corner, functional and shift. The read-back passes at
       every corner in both modes, every figure within 2.5 ps of the block's
       own timing, and the hold at ``op_ready`` that the SS and TT models of
       releases 2.1 and 2.2 overstated now agrees (308.5 ps at SS against the
       block's 311.0 ps).
   * - clock
     - The mean insertion of the ``core_clk`` registers at SS is 414.0 ps
       (462.3 ps in release 2.2), which the models carry inside the block.
   * - scan chains
     - 16 chains, stitched by location on the new placement, so the order
       within a chain is new. Test patterns are generated from release 2.3's
       netlist.
   * - LEF, pin order, bump points
     - Byte for byte release 2.2's (``cmp`` of run 031's views).
   * - SDC
     - The same constraints. The register named as the mean clock arrival is
       now ``u_bank_array.g_slot[1].read_data[15]`` for ``core_clk`` and
       ``u_ring_node.rdata_q[27]`` for ``ring_clk``, and the files are equal
       with those names removed.
   * - power
     - 69.48 mW on the hit workload at TT (69.88 mW). The standard cells idle
       at release 2.2's 1.194 mW, 5.7% of their 21.065 mW under the workload.

Release 2.2
===========

Release 2.2 is release 2.1 with the STATUS counters saturating at 255 instead
of wrapping (Micro-op cache interface, section Registers), made as a change of
the metal layers alone on release 2.1's routed layout. Every cell keeps its
master and place, fill included, so the base layers are release 2.1's, and 75
of its spare cells are connected. The hand-off views are those of the ECO level
``uop_cache_eco2``, in ``build/handoff_eco2/`` after ``make views`` at commit
``9ba882c``, the last that builds that level. Run 028
built both levels from a clean checkout of ``8ed7fde`` and signed both off.

.. list-table:: What changes for the chip
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 2.2 against 2.1
   * - register behaviour
     - Each STATUS counter holds 255 where release 2.1 wrapped. Nothing else
       in the function, the register map or the ports changes.
   * - GDS
     - M1 to M7 and the vias V1 to V6 change, for 155 nets routed again
       around 75 connected spares. V0, V7 to V9, M8, M9 (the power grid), the
       cells, the fill and the outline are release 2.1's (``make eco2-masks``
       and the sign-off command's ``frozen`` check).
   * - netlist and parasitics
     - The same 164,282 instances, with 75 ``spare_*`` cells now connected,
       31 ``SE`` and 31 ``SI`` pins of the counters' flops and one ``D`` pin
       on new nets, and new ``eco2_*`` nets. New SPEF at every corner.
   * - timing models
     - New at every corner, functional and shift. Every port figure of the
       functional models is within 1.43 ps of release 2.1's, and the shift
       models ask 7.2 ps more setup of ``scan_en`` at SS (4.7 ps at FF),
       which now also reaches the counters' selects. The SS and TT models
       still ask 7.6 and 5.0 ps more hold at ``op_ready`` than the block
       (``make check-views``, section Reading the views back).
   * - scan chains
     - The same flops in the same order and the same 16 chains with the same
       inversions. The counters' scan inputs now pass through a gate that the
       scan enable opens, and their scan enables through an OR with a
       saturation term, both transparent in shift mode. Release 2.1's
       patterns still shift. A capture with a counter at 255, or 254 for
       ``drop_duplicate``, now loads the held count, so the patterns'
       expected values and the fault coverage must be taken again from the
       new netlist.
   * - LEF, pin order, bump points
     - Byte for byte release 2.1's (``cmp`` of run 028's views of both
       levels).
   * - SDC
     - The same constraints. The port budgets name as ``-reference_pin``
       the register at the mean clock arrival, which the view step picks on
       the extracted layout, and it is now ``lane_ops[124]`` of lane 0 in
       place of ``lane_ops[135]``. Both hang on the same gate of the tree, and the
       files are equal with that name removed.
   * - power
     - The block takes 69.88 mW on the hit workload at TT (69.87), and idle
       stays at 5.5% of full load. The scan input gates behind an OR are
       constant in functional mode, and the terms and selects change only as
       the counters' bits do.

Release 2.1 is release 2.0 with 580 spare cells in 29 clusters, laid out
again, so that a later functional fix can be made in the metal layers alone
(Micro-op cache specification, section Spare cells). The RTL, function,
register map, ports, constraints, clocks, pins, pin order, abstract, outline,
macro and sensor places, supplies, bump points and sensor views are those of
release 2.0. ``cmp`` finds no difference between run 025's
``build/handoff/uop_cache.pins`` and ``uop_cache.lef`` and release 2.0's (run
021), and the 25 macro and sensor placements of the routed DEF are the same.
Run 025 built release 2.1 from a clean checkout of ``66ba8ed`` and signed it
off (SIGNOFF PASS), with 31.9 ps of setup at SS and 5.1 ps of hold at FF.

.. list-table:: What changed for the chip
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 2.1 against 2.0
   * - netlist, GDS, parasitics
     - 59,360 placed cells, 580 of them spares (57,849), and 9,292 um2 of
       standard cells, of which 75.3 um2 are spares (9,124 um2). Hold cells
       are 1,459 (1,102), of which 121 sit on ``fill_ops`` (none) and 1,226
       between clock branches (954). The clock tree has 1,197 buffers (848).
   * - spare cells
     - Named ``spare_*``, each input tied low by a tie cell of its cluster
       and each output open, placed fixed and powered. ``make spare-report``
       lists every cluster with its place and its free cells, and writes one
       line for each cell to ``build/checks/spares/spares.tsv`` for an ECO.
   * - scan chains
     - The same 12,315 flops in the same order in the same 16 chains, with
       the same inversions, as a trace of both final layouts from
       ``scan_in`` to ``scan_out`` shows. The 58 spare flops are on no chain.
       The function is unchanged, so release 2.0's patterns apply, but their
       fault coverage must be graded again on the new netlist.
   * - timing models
     - New at every corner, and each now comes with a shift model
       (``uop_cache_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``) and the
       constraints it is timed in (``uop_cache_shift_model.sdc``, section
       Timing models). The SS and TT models ask 7.7 and 5.0 ps more hold at
       ``op_ready`` than the block needs (section Reading the views back).
   * - port registers
     - The F1 registers are clocked 89 ps ahead of the mean of the core
       registers at SS and 49 ps at FF (87 and 49 ps), in ``make
       clock-report``. The ``core_clk`` mean at the registers moved 25 ps
       later at SS and 16 ps at FF.
   * - power
     - Idle is 5.5% of full load at TT (5.5%). The block takes 69.9 mW on
       the hit workload at TT with each SRAM charged 2.23 mW (69.1 mW). The
       spares leak 66 nW at TT in all.

.. list-table:: Port timing from the models in ps, run 021 (2.0) against run 025 (2.1), from ``make check-views``
   :header-rows: 1
   :widths: 24 18 14 14 14 14

   * - Ports
     - Figure
     - SS 2.0
     - SS 2.1
     - FF 2.0
     - FF 2.1
   * - ``fetch_valid``, ``fetch_addr``
     - setup
     - -25.7
     - -35.9
     - -43.4
     - -34.5
   * -
     - hold
     - 326.8
     - 365.7
     - 215.7
     - 230.1
   * - ``fill_*``
     - setup
     - -28.1
     - -46.6
     - -18.8
     - -29.1
   * -
     - hold
     - 364.8
     - 386.7
     - 217.8
     - 234.2
   * - ``op_ready``
     - setup
     - -86.1
     - -111.5
     - -53.9
     - -64.3
   * -
     - hold
     - 350.4
     - 374.1
     - 208.2
     - 228.7
   * - ``ring_in``
     - setup
     - 486.1
     - 483.9
     - 228.2
     - 228.5
   * -
     - hold
     - 89.5
     - 86.6
     - 62.3
     - 61.4
   * - ``fetch_ready``
     - clock to output
     - 615.7 to 745.9
     - 622.6 to 784.6
     - 350.7 to 418.3
     - 360.2 to 440.1
   * - ``fill_ready``
     - clock to output
     - 637.3 to 737.0
     - 614.2 to 706.3
     - 370.9 to 424.2
     - 352.0 to 403.3
   * - ``op_valid``, ``op_data``
     - clock to output
     - 528.3 to 691.4
     - 553.4 to 741.8
     - 293.9 to 383.8
     - 310.3 to 408.5
   * - ``ring_out``
     - clock to output
     - 376.3 to 485.8
     - 408.2 to 506.6
     - 198.9 to 248.8
     - 210.4 to 260.0

Most core figures moved with the later tree. The hold asked at the inputs rose
by 14 to 39 ps at SS, and the outputs leave up to 50 ps later at SS, but the
earliest change moved later as well, by 7 to 25 ps at SS, except at
``fill_ready``. The chip must retime its paths at the block's ports with the
new models.

.. list-table:: Clock insertion delay in ps, low, mean and high, from ``make check-views`` (run 020 and run 025)
   :header-rows: 1
   :widths: 18 20 20 21 21

   * - Clock pins
     - SS 2.0
     - SS 2.1
     - FF 2.0
     - FF 2.1
   * - ``core_clk``
     - 309.1, 425.7, 488.6
     - 333.4, 450.6, 505.1
     - 177.8, 245.1, 281.6
     - 196.7, 261.5, 293.4
   * - ``ring_clk``
     - 157.8, 174.2, 190.5
     - 164.9, 182.8, 200.3
     - 93.2, 102.6, 112.0
     - 96.3, 105.4, 115.9
   * - sensor ``CLK``
     - 413.7, -, 467.9
     - 415.4, -, 470.8
     - 243.6, -, 274.7
     - 245.6, -, 277.2

.. list-table:: Power and static drop at TT, run 021 (2.0) against run 025 (2.1)
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - 2.0
     - 2.1
     - From
   * - block, hit workload
     - 69.1 mW
     - 69.9 mW
     - ``make signoff``, power check
   * - standard cells, hit workload
     - 20.7 mW
     - 21.7 mW
     - ``make checks`` (idle check)
   * - standard-cell leakage
     - 47.7 uW
     - 50.5 uW
     - ``make checks`` (idle check)
   * - standard cells, idle
     - 1.14 mW
     - 1.19 mW
     - ``make checks`` (idle check)
   * - idle against full load, TT / SS
     - 5.5% / 7.5%
     - 5.5% / 7.6%
     - ``make checks`` (idle check)
   * - idle while DISABLE holds a line, TT / SS
     - 7.3% / 9.3%
     - 7.5% / 9.6%
     - ``make checks`` (idle check)
   * - clock buffers, idle
     - 0.45 mW
     - 0.49 mW
     - ``make idle-detail``
   * - static drop on ``VDD`` / ``VSS`` / ``VDD_SENSOR``
     - 1.17 / 1.34 / 0.10%
     - 1.17 / 1.21 / 0.10%
     - ``make signoff``, IR check

Because the pins, abstract and constraints are those of release 2.0, the chip
keeps its floorplan and its routes to the block. It swaps the netlist, GDS,
parasitics and timing models, all from ``build/handoff/``, and retimes its
clock and the paths at the block's ports. Release 2.0 builds from its build
commit, ``48761eb``.

Release 2.0
===========

Release 2.0 is a faster speed grade of release 1.3. ``core_clk`` runs at
937.5 ps (1.0667 GHz), 4/3 of the 800 MHz LPDDR5 clock, instead of
1,041.667 ps, which was 6/5 of it. The function, register map, ports, pins and
their order, abstract, outline, macro and sensor placement, supplies, bump
points and sensor views are those of release 1.3. So are the ring clock, the
scan clock, the corners, the uncertainty, the derates and the port budgets,
which stay the same absolute delays. The block therefore takes the whole
104.2 ps of the shorter period inside, and the chip's side of every port path
keeps the time it had. A hit still takes seven cycles, and one line a cycle is
now 8.53 G ops/s. A part of this grade may also be clocked at 1,041.667 ps,
and the testbench passes at both periods.

Three things changed in the design for the shorter period (Micro-op cache
specification, section Speed grade 2.0). At the clock tree stage the clock gate
of the 661 F1 registers, which capture the fill bus, is copied into 14 gates of
47 or 48 registers, each at the centroid of its registers. The two gates of
each output lane (``u_output_gate`` and ``u_skid_gate``) are copied into 4
gates each in the same way. In the RTL the F1 gate now opens on ``fill_valid``
alone. This is not seen at the ports, because a group is still taken only when
``fill_valid`` and ``fill_ready`` are both high, and a group that the F1
registers load while ``fill_ready`` is low goes no further. Synthesis and
layout worked to the new period, so the netlist, GDS, parasitics, constraints,
timing models and scan chains are all new.

Run 021 built release 2.0 from a clean checkout of ``48761eb`` and signed it
off (SIGNOFF PASS), with 37.4 ps of setup at SS and 5.9 ps of hold at FF. Run
020, on ``26593b1``, had built the same layout, DEF for DEF, and failed only
the power and drop checks on the configuration's name for the power workload.
The hand-off views below are run 020's, which are those of the same layout
and commit but for that name.

.. list-table:: What changed for the chip
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 2.0 against 1.3
   * - ``core_clk``
     - 937.5 ps, 4/3 of the 800 MHz LPDDR5 clock (1,041.667 ps, 6/5).
       ``ring_clk`` stays at 5 ns and scan shift at 10 ns.
   * - constraints
     - The core period and the bounds on the two clock crossings and the
       reset pins are 937.5 ps (1,041.667 ps). The port budgets are
       unchanged and count from other reference registers.
   * - pin order, abstract
     - Unchanged, byte for byte. ``cmp`` finds no difference between run
       020's ``build/handoff/uop_cache.pins`` and ``uop_cache.lef`` and run
       016's, nor between the five sensor views. The 25 macro and sensor
       placements of the routed DEF are also those of run 016.
   * - netlist, GDS, parasitics
     - 57,849 placed cells, 9,124 um2 of standard cells and 1,102 hold
       cells (58,094, 9,112 um2 and 1,176). Of the hold cells, 954 sit
       between clock branches and 67 at input ports (1,112 and 39), of which
       61 at ``fetch_addr``, 5 at ``scan_in`` and 1 at ``fill_valid``. The
       gate copies bring the clock gates from 94 to 155.
   * - port registers
     - The F1 registers are clocked at a nominal mean of 350.7 ps at SS and
       202.0 ps at FF in the clock report (324.5 and 191.0 ps). That is 87 ps
       ahead of the mean of all core registers in the same report at SS (up
       to 100 ps) and 49 ps at FF (up to 58 ps), against 98 and 51 ps. Against
       sign-off's register mean of 432.1 ps at SS and 250.6 ps at FF they are
       81 and 49 ps ahead (88 and 47 ps). Every other port register lies
       within 24.3 ps of the mean at SS (12.0 ps), and the limit is 46.9 ps
       (52.1 ps).
   * - timing models
     - New at every corner (``uop_cache_ss.lib``, ``_tt.lib``, ``_ff.lib``
       in ``build/handoff/``, written by ``make views``). The port figures
       and the clock insertion are in the tables below. The models' minimum
       periods at SS are 896.2 ps on ``core_clk`` and 697.8 ps on
       ``ring_clk`` (981.0 and 648.6 ps).
   * - scan chains
     - The same 12,315 flops in 16 chains of the same lengths, and the same
       chains return their data inverted. But 3,340 flops are on another
       chain than in release 1.3, and the order within every chain changed,
       chain 15 included, as a trace of both hand-off netlists from
       ``scan_in`` to ``scan_out`` shows. The test patterns must therefore
       be generated again from this netlist. The
       DISABLE register is on chain 8, the 632nd flop from ``scan_in[8]``
       (chain 9, the 387th flop).
   * - power
     - Idle is 5.5% of full load at TT (4.6%). The block takes 69.1 mW on
       the hit workload at TT with each SRAM charged 2.23 mW (61.9 mW at
       2 mW), and the worst static drop is 1.34% on ``VSS`` (table below).

The port figures below are the models' own, as ``make check-views`` reads
them back from the SS and FF views into ``build/checks/views/SS.model`` and
``FF.model``, and they give the worst of the bits that the read-back compares.
Section Port budgets explains setup, hold and clock to output.

.. list-table:: Port timing from the models in ps, run 016 (1.3) against run 020 (2.0), from ``make check-views``
   :header-rows: 1
   :widths: 24 18 14 14 14 14

   * - Ports
     - Figure
     - SS 1.3
     - SS 2.0
     - FF 1.3
     - FF 2.0
   * - ``fetch_valid``, ``fetch_addr``
     - setup
     - -17.9
     - -25.7
     - -29.9
     - -43.4
   * -
     - hold
     - 341.4
     - 326.8
     - 208.9
     - 215.7
   * - ``fill_*``
     - setup
     - 81.2
     - -28.1
     - 42.7
     - -18.8
   * -
     - hold
     - 336.6
     - 364.8
     - 208.4
     - 217.8
   * - ``op_ready``
     - setup
     - -35.8
     - -86.1
     - -22.7
     - -53.9
   * -
     - hold
     - 336.2
     - 350.4
     - 198.8
     - 208.2
   * - ``ring_in``
     - setup
     - 516.9
     - 486.1
     - 240.1
     - 228.2
   * -
     - hold
     - 78.7
     - 89.5
     - 59.1
     - 62.3
   * - ``fetch_ready``
     - clock to output
     - 612.5 to 804.5
     - 615.7 to 745.9
     - 336.2 to 445.4
     - 350.7 to 418.3
   * - ``fill_ready``
     - clock to output
     - 661.7 to 775.6
     - 637.3 to 737.0
     - 378.6 to 435.5
     - 370.9 to 424.2
   * - ``op_valid``, ``op_data``
     - clock to output
     - 518.5 to 725.8
     - 528.3 to 691.4
     - 284.8 to 412.1
     - 293.9 to 383.8
   * - ``ring_out``
     - clock to output
     - 416.6 to 525.3
     - 376.3 to 485.8
     - 216.7 to 264.3
     - 198.9 to 248.8

At the inputs the setup asked at ``fill_valid`` fell by 109.3 ps at SS,
because the F1 gate copies are clocked later than the single gate was and the
enable no longer passes an AND gate. The largest setup asked at a core input
is now that of ``fetch_valid``, -25.7 ps at SS, so its data may arrive up to
25.7 ps after the edge at the clock pin. Inside the block the path from
``fill_valid`` to the F1 gate copies keeps 37.4 ps of its 470 ps budget at
SS. The largest hold rose to 364.8 ps at SS and 217.8 ps at FF, both at the fill
bus (``fill_ops[3]`` and ``fill_ops[155]``). That is 27.3 ps before the
models' mean arrival at FF, so a chip register clocked near the mean still
meets it with no delay on its path.

At SS every output now leaves 34 to 59 ps earlier at the latest. The earliest
change, which the chip's hold at the outputs sees, moved by -40.3 to +9.8 ps.
It moved most at ``ring_out``, which can now change 376.3 ps after the edge,
while ``ring_in`` asks for 10.8 ps more hold (89.5 ps).

.. list-table:: Clock insertion delay in ps, low, mean and high, from ``make check-views`` (run 016 and run 020)
   :header-rows: 1
   :widths: 18 20 20 21 21

   * - Clock pins
     - SS 1.3
     - SS 2.0
     - FF 1.3
     - FF 2.0
   * - ``core_clk``
     - 287.2, 410.6, 464.9
     - 309.1, 425.7, 488.6
     - 167.7, 236.3, 272.5
     - 177.8, 245.1, 281.6
   * - ``ring_clk``
     - 146.3, 162.5, 177.9
     - 157.8, 174.2, 190.5
     - 88.1, 97.7, 108.8
     - 93.2, 102.6, 112.0
   * - sensor ``CLK``
     - 384.7, -, 435.0
     - 413.7, -, 467.9
     - 226.2, -, 254.9
     - 243.6, -, 274.7

The ``core_clk`` mean moved 15.1 ps later at SS and 8.8 ps at FF, and at TT
it is 310.3 ps (299.1 ps). The lowest is still an F1 register.

.. list-table:: Power and static drop at TT, run 016 (1.3) against run 021 (2.0)
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - 1.3
     - 2.0
     - From
   * - block, hit workload
     - 61.9 mW
     - 69.1 mW
     - ``make signoff``, power check
   * - standard cells, hit workload
     - 18.3 mW
     - 20.7 mW
     - ``make checks`` (idle check)
   * - standard cells, idle
     - 0.84 mW
     - 1.14 mW
     - ``make checks`` (idle check)
   * - idle against full load
     - 4.6%
     - 5.5%
     - ``make checks`` (idle check)
   * - idle against full load at SS
     - 6.6%
     - 7.5%
     - ``make checks`` (idle check)
   * - idle while DISABLE holds a line, estimate
     - 6.4%
     - 7.3%
     - ``make checks`` (idle check)
   * - clock buffers, idle
     - 0.22 mW
     - 0.45 mW
     - ``make idle-detail``
   * - static drop on ``VDD``
     - 1.32% (9.22 mV)
     - 1.17% (8.20 mV)
     - ``make signoff``, IR check
   * - static drop on ``VSS``
     - 1.11% (7.75 mV)
     - 1.34% (9.37 mV)
     - ``make signoff``, IR check
   * - static drop on ``VDD_SENSOR``
     - 0.10% (0.73 mV)
     - 0.10% (0.73 mV)
     - ``make signoff``, IR check

At the shorter period the switching power rises in idle as under the
workload, so the ratio alone would hardly move. It rose because the trunk that
toggles in idle now reaches 14 F1 gate copies instead of one, and the clock
buffers took twice their idle power of release 1.3. The idle limit is 15% of
full load.

Because the pins stand where they stood, the chip keeps its floorplan and its
routes to the block. It swaps the netlist, GDS, parasitics, constraints and
timing models, all from ``build/handoff/``, retimes its clock and the paths at
the block's ports with the new models, and generates new scan patterns.
Release 1.3 builds from its release commit, ``3e40df1``.

Release 1.3
===========

Release 1.3 has DISABLE in its RTL and testbench, so the block is one level
again, ``uop_cache``, with the function and register map of release 1.2's ECO
level (section Release 1.1). We synthesized the folded RTL and laid it out
again from the floorplan with release 1.2's flow, changed in two places. The
pin step places every pin from a fixed list, which is release 1.2's pin order,
and the global placer takes the pins into account. The margin of the routed
hold repair is 9 ps rather than 12 ps, because on a layout of the folded RTL
sign-off read hold at FF at most 4.1 ps worse than the flow. On the release
layout the difference is at most 4.2 ps. Run 016 signed the block off from a
clean checkout of ``8febaac``, with 50.8 ps of setup at SS and 7.1 ps of hold
at FF. An earlier layout of the folded RTL (run 015) was not released, because
its pin step had placed 752 pins away from their places in release 1.2.

The pins and their order, the whole abstract, the outline, the macro and
sensor placement, the supplies, the bump points and the sensor's views are
those of release 1.2. The netlist, GDS, parasitics, constraints, timing models
and scan chains are new. The chip takes every view from ``build/handoff/``,
and ``make views`` no longer writes ``build/handoff_eco1/``.

.. list-table:: What changed for the chip
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 1.3 against 1.2
   * - register map
     - Unchanged. CACHE_CTRL bit 1 is DISABLE, as in releases 1.1 and 1.2,
       now built from the RTL rather than added as an ECO.
   * - pin order, abstract
     - Unchanged, byte for byte. We compared ``uop_cache.pins`` with release
       1.2's ``build/handoff_eco1/uop_cache.pins``, and ``uop_cache.lef``
       with release 1.2's, including the PIN sections of the 1,989 signal
       pins and of ``VDD``, ``VSS`` and ``VDD_SENSOR``, the outline and the
       obstructions. Nothing differs. The abstract's pins also match the
       fixed list from which the flow places them.
   * - sensor views
     - Unchanged, byte for byte (all five files).
   * - netlist, GDS, parasitics
     - 58,094 placed cells, 9,112 um2 of standard cells and 1,176 hold cells
       (55,195, 9,022 um2 and 1,040). Of the hold cells, 1,112 sit between
       clock branches and 39 at input ports (940 and 65).
   * - constraints
     - Both modes differ only in the reference registers from which the port
       budgets count.
   * - scan chains
     - The same 12,315 flops in 16 chains, but 3,332 of them are on another
       chain than in release 1.2 and the order within every chain changed,
       chain 15 included, so the test patterns must be generated again from
       this netlist. Chain 8 has 815 flops (816) and returns its data
       inverted, and chain 14 has 812 (811) and returns it not inverted. The
       DISABLE register is on chain 9, the 387th flop from ``scan_in[9]``.
   * - port registers
     - The F1 registers, which capture ``fill_*``, are clocked at a nominal
       mean of 324.5 ps at SS and 191.0 ps at FF in the clock report. That
       is 98 ps ahead of the mean of all core registers in the same report
       at SS (up to 104 ps) and 51 ps at FF (up to 57 ps), against 95 and
       50 ps in release 1.2. Against sign-off's register mean of 412.8 ps at
       SS and 238.0 ps at FF, which section Release 1.2 uses, they are 88 and
       47 ps ahead (83 and 45 ps). The fill inputs take no hold cells (6).
       Every other port register lies within 12.0 ps of the mean (13.3 ps).
   * - timing models, inputs
     - The ``core_clk`` tree is 15.6 ps longer at SS and 7.1 ps at FF, so
       most hold figures at the core inputs rose and most setup figures fell.
       The largest hold asked rose from 322.1 to 341.4 ps at SS and from
       200.2 to 208.9 ps at FF (``fetch_addr[27]``). That is still 27.4 ps
       before the models' mean arrival at FF, so a chip register clocked near
       the mean meets it with no delay on its path. The setup at
       ``fill_valid``, the largest asked at a core input, stays at 81.2 ps at
       SS (81.8 ps) and 42.7 ps at FF (41.7 ps). Its path to the F1 gate
       enable is the block's tightest, with 50.8 ps to spare on the 470 ps
       budget. At SS the setup at ``op_ready`` fell by 66.9 ps to -35.8 ps
       and at ``fetch_valid`` by 35.2 ps to -17.9 ps.
   * - timing models, outputs
     - Most outputs leave later, which the chip's setup at those outputs
       sees. At SS ``fill_ready`` leaves 661.7 to 775.6 ps after the edge
       (568.3 to 661.0 ps), ``ring_out`` 416.6 to 525.3 ps (360.0 to
       425.8 ps), ``fetch_ready`` at most 804.5 ps (739.3 ps) and the ops
       518.5 to 725.8 ps (508.9 to 680.2 ps), with ``op_valid`` the latest.
       At FF the same outputs leave up to 68.5 ps later than in release 1.2
       (``fill_ready``).
   * - clock insertion
     - ``core_clk`` mean 410.6 ps at SS and 236.3 ps at FF (395.0 and
       229.2 ps), from 287.2 to 464.9 ps at SS (272.6 to 456.2 ps). The
       lowest is still an F1 register. ``ring_clk`` mean 162.5 ps at SS
       (169.3 ps), sensor clock 384.7 to 435.0 ps at SS (374.8 to 427.9 ps).
   * - power
     - 61.9 mW on the hit workload at TT (61.9 mW), of which 18.3 mW in the
       standard cells (18.2 mW). Idle is 4.6% of full load at TT (4.7%), and
       6.4% while DISABLE holds a line, an estimate (6.4%).

Because the pins stand where they stood, the chip keeps its floorplan and its
routes to the block. It swaps the netlist, GDS, parasitics, constraints and
timing models, times the paths at the block's ports again with the new models,
and generates new scan patterns. Releases 1.2, 1.1 and 1.0 build from their
release commits, ``d6de39b``, ``75c73bd`` and ``b11700d``.

Release 1.2
===========

Release 1.2 is release 1.1 laid out again, with the same function, ports, pins
and pin order, outline, macro and sensor placement, supplies, bump points,
abstract and scan chains. Only the cells between the macros changed. The flow
builds the 661 registers behind the F1 gate, which capture the fill bus,
early on purpose, and repairs hold once on the extracted routes, which took
the hold cells from 5,351 to 1,040 and the placed cells from 59,795 to 55,195
(Micro-op cache specification, section Clock tree). The chip swaps the
netlist, GDS, parasitics and timing models and keeps the rest.

.. list-table:: What changed for the chip
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 1.2 against 1.1
   * - abstract, pin order, supplies, scan chains
     - Unchanged, byte for byte (``uop_cache.lef``, ``uop_cache.pins``, the
       scan chain lists of run 013 against run 010).
   * - netlist, GDS, parasitics
     - 55,195 placed cells, 9,022 um2 of standard cells (59,795 and
       9,352 um2).
   * - port registers
     - The F1 registers, which capture ``fill_*``, are clocked 83 ps ahead of
       the register mean at SS on average (up to 92 ps) and 45 ps at FF (up
       to 51 ps). Every other port register lies within 13.3 ps of the mean.
   * - timing models, inputs
     - The hold asked at the inputs rose, at SS by 13.6 ps at ``fetch_*``,
       33.8 ps at ``fill_*`` and 26.5 ps at ``op_ready``, and at FF by 13 to
       23 ps. The block no longer delays its inputs beyond what the budgets'
       ``-min 0`` needs, so a chip register clocked near the mean still meets
       the hold with no delay on its path, by 8 ps or more at FF. The setup
       asked at ``fill_valid`` rose by 25.8 ps at SS, and at ``fetch_valid``
       fell by 22.1 ps.
   * - timing models, outputs
     - The latest clock to output moved by at most 7.6 ps at SS
       (``fetch_ready``, 739.3 ps). The earliest moved more, which the chip's
       hold at those outputs sees: ``fetch_ready`` 29.8 ps later (612.6 ps)
       and ``op_data[1215]`` 12.4 ps earlier (508.9 ps).
   * - clock insertion
     - ``core_clk`` mean 395.0 ps at SS and 229.2 ps at FF (398.6 and
       231.2 ps). The lowest is now an F1 register, 272.6 ps at SS.
   * - power
     - 61.9 mW on the hit workload at TT (62.7 mW), of which 18.2 mW in the
       standard cells (19.2 mW). Idle is 4.7% of full load at TT (7.3%), and
       6.4% while DISABLE holds a line (9.2%, an estimate).

For release 1.2 the chip took every view from ``build/handoff_eco1/``, as for
release 1.1. That folder is built only from the release commits of those two
releases.

Release 1.1
===========

Release 1.1 is release 1.0 with one functional ECO, made on the routed
database: bit 1 of CACHE_CTRL, DISABLE, which makes every lookup miss and drops
every line that closes, so that the front end runs from the decoders alone
(Micro-op cache interface, section Registers, and the specification, section
Cache disable). The ports, the pins and their order, the outline, the supplies
and bump points, the abstract and the sensor's views are those of release 1.0.
Every cell of release 1.0 stands where it stood. The ECO adds 19 cells in free
sites: the DISABLE register, its write decode beside the ring crossing's core
side, and the gates that mask the S2 hit, the grant and pushes into the line
queue beside their registers.

For release 1.1 the chip took every view from ``build/handoff_eco1/``, which
``make views`` of the release commit ``75c73bd`` writes beside
``build/handoff/`` under the same file names, and ``make check-views`` of that
commit reads back both folders.

.. list-table:: What changed for the chip
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 1.1 against 1.0
   * - register map
     - CACHE_CTRL is read and write. Every write loads DISABLE from bit 1, so
       a flush word with bit 1 at 0 (0x1) also enables the cache.
   * - netlist, GDS, parasitics
     - 19 more cells and the 49 nets that meet them or were routed again
       beside them (run 010)
   * - timing models
     - The clock-to-output of ``fill_ready`` and ``op_valid``, both masked
       by the reset, is up to 9.3 ps later at SS (``fill_ready`` 655.4 ps),
       because the reset synchronizer drives two more gates. That of
       ``fetch_ready`` moved by 3.8 ps, and every setup and hold check at
       the inputs by at most 0.6 ps (run 010).
   * - scan
     - The DISABLE register is on chain 8, right after the flush register,
       so chain 8 has 816 flops and returns its data at ``scan_out[8]`` not
       inverted. Every other chain is as before.
   * - power
     - Unchanged at 62.7 mW on the hit workload at TT. Idle stays at 7.3% of
       full load at TT. While DISABLE holds a line in the queue the packer's
       clock runs, estimated at 9.2% at TT and 10.5% at SS (run 010).

For bring-up we suggest a write of 0x3, which flushes the cache as it disables
it and so leaves no line waiting in the queue, and a write of 0x1 to enable it
again. A write of 0x2 keeps the lines already installed, and a later write of
0x0 lets them hit again.

Hand-off views
==============

``make views`` empties ``build/handoff/`` and writes every view into it from
the final routed database. Each timing model and each mode's constraints are
written in a session of their own, so that no view mixes corners or modes.
``make check-views`` then reads the views back as the chip would (section
Reading the views back).

.. list-table:: Hand-off views in ``build/handoff/`` (``make views``, run 025)
   :header-rows: 1
   :widths: 18 36 46

   * - View
     - File
     - Contents
   * - layout
     - ``uop_cache.gds``
     - the routed block, with the SRAM and sensor cells empty (section Cells
       the chip fills)
   * - abstract
     - ``uop_cache.lef``
     - outline, signal pins, supply pins on M9, and obstructions over the
       whole block on M1 to M9
   * - pin order
     - ``uop_cache.pins``
     - every signal pin with its edge, order along the edge, layer and centre
       (the format is in its first line)
   * - timing models
     - ``uop_cache_ss.lib``, ``uop_cache_tt.lib``, ``uop_cache_ff.lib``
     - functional mode at SS (0.63 V, 100 C), TT and FF
   * - shift models
     - ``uop_cache_shift_ss.lib``, ``uop_cache_shift_tt.lib``,
       ``uop_cache_shift_ff.lib``
     - scan shift at SS, TT and FF, with ``scan_en`` timed on both clocks
   * - netlist
     - ``uop_cache.v``
     - the routed netlist with stitched scan chains
   * - parasitics
     - ``uop_cache_ss.spef``, ``uop_cache_tt.spef``, ``uop_cache_ff.spef``
     - extracted from the routed layout (ASAP7 has one set of RC rules, so the
       three are the same extraction)
   * - constraints
     - ``uop_cache_func.sdc``, ``uop_cache_shift.sdc``,
       ``uop_cache_shift_model.sdc``
     - each mode as read on the final layout, with the port budgets tied to the
       register clocked nearest the mean arrival, and the derates, and the
       constraints that the shift models are timed in
   * - sensor views
     - ``thermal_droop_sensor.lef``, ``thermal_droop_sensor_ss.lib``,
       ``_tt.lib``, ``_ff.lib``, ``thermal_droop_sensor.v``
     - the sensor's abstract, timing and simulation model, as the project
       wrote them from the analog team's figures (section Sensor)

The op queue is placed against the pin order. Op lane i has its 152 pins
together in bit order, bit 0 lowest, in the i-th eighth of the east edge from
the bottom, so lane 0 is at the bottom and lane 7 at the top.

Supplies and bumps
==================

The block is built for bumps placed directly over it. Its abstract blocks every
metal layer over the whole outline, so the chip routes nothing across the block
and reaches its supplies only through bumps that land on its M9 straps.

.. list-table:: Supplies (abstract of run 020 from ``make views``, and ``signoff/power_sources.toml``)
   :header-rows: 1
   :widths: 14 30 30 26

   * - Net
     - Use
     - Block pins on M9
     - Bumps
   * - ``VDD``
     - standard cells and SRAMs, at core voltage
     - 16 straps, 1.6 um wide, centred at x = 9.0 + 10.8k um
     - 38, on the checkerboard
   * - ``VSS``
     - ground of the cells, the SRAMs and the sensor
     - 15 straps, 1.6 um wide, centred at x = 14.4 + 10.8k um
     - 38, on the checkerboard
   * - ``VDD_SENSOR``
     - the sensor's quiet supply, at core voltage
     - one strap of 1.6 x 16 um, x 118.9 to 120.5 um, y 153.984 to 169.984 um
     - 1, at (119.70, 161.98) um

The M9 straps run the full height of the block, from y = 0.531 to 281.349 um.
Below them a horizontal M8 mesh with the same width and pitch, straps on M7 to
M5 and rails on M1 and M2 carry ``VDD`` and ``VSS`` down to the cells. The
logic bumps form a checkerboard of ``VDD`` and ``VSS`` at a 25 um pitch,
starting with a ``VDD`` bump 12.5 um from the block's lower left corner, with
16 um pads. The ``VDD`` bump that would fall over the sensor is left out, and
the sensor's own bump takes its place. The drop analysis feeds each bump at
three points 6 um apart on every strap of its net under the pad, and those
points are listed in ``signoff/power_sources.toml``. A bump map that puts the
bumps elsewhere needs the block's drop analysis run again.

``VDD_SENSOR`` must stay a separate net up to its own bump, and ``VSS`` is
shared. Inside the block the quiet supply has its own M9 and M8 straps down to
the sensor's M7 pins and touches no logic strap. The chip's package and bump
wiring must keep it apart in the same way.

The static drop limit is 2% on each of ``VDD``, ``VSS`` and ``VDD_SENSOR`` from
the bumps to the cells. The chip's drop in the package and bumps comes on top of
it. The analysis takes 2.23 mW for each SRAM at full load and 0.5 mW for the
sensor. The SRAM figure is 2 mW at 0.96 GHz scaled to 1.0667 GHz and rounded
up, and releases up to 1.3 were analysed with 2 mW. The sensor's Liberty
views carry no power, so sign-off is given its 0.5 mW directly.

Clocks
======

.. list-table:: Clocks (constraints read back by ``make check-views``, run 020)
   :header-rows: 1
   :widths: 16 20 22 42

   * - Port
     - Functional
     - Scan shift
     - Source
   * - ``core_clk``
     - 937.5 ps
     - 10 ns
     - 4/3 of the 800 MHz LPDDR5 clock (1.0667 GHz)
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - the ring's own clock, asynchronous to ``core_clk``

Up to release 1.3 ``core_clk`` ran at 1,041.667 ps, 6/5 of the same clock.
Both clocks are timed with 30 ps of setup and 8 ps of hold uncertainty, and the
jitter of the chip's clocks at the block's pins must fit in them. Every transfer
between the two clocks is synchronized inside the block, and the chip needs no
phase relation between them.

The insertion delay below runs from the clock pin, driven by a
``BUFx2_ASAP7_75t_R``, to the clock pins inside, with the 5% derates (early for
the lowest, late for the highest). The lowest ``core_clk`` value is at an F1
register, which is built early on purpose (section Port budgets). The mean is
taken over the registers, midway between early and late, and is the point from
which the port budgets count. The timing models carry this insertion delay, so
the chip's tree is balanced against the models rather than against the budgets
alone.

.. list-table:: Clock insertion delay in ps (``make check-views``, run 020)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Clock pins
     - SS low
     - SS mean
     - SS high
     - FF low
     - FF mean
     - FF high
   * - ``core_clk``
     - 309.1
     - 425.7
     - 488.6
     - 177.8
     - 245.1
     - 281.6
   * - ``ring_clk``
     - 157.8
     - 174.2
     - 190.5
     - 93.2
     - 102.6
     - 112.0
   * - sensor ``CLK``
     - 413.7
     -
     - 467.9
     - 243.6
     -
     - 274.7

At TT the means are 310.3 ps on ``core_clk`` and 128.6 ps on ``ring_clk``.

The sensor takes an ungated branch of ``core_clk``. The same branch feeds the
sensor's CTRL and READING registers, the core side of the ring crossing, the
logic that computes the region clock enables and the gates of the port input
registers. No clock gate lies between the sensor and its registers, so the
30 ps hold at ``CTRL`` sees no gate skew. The sensor's clock arrives within
43 ps of the register mean at SS and 30 ps at FF, as the table shows.

Port budgets
============

The budgets below are the delays outside the block in functional mode. They
count from the mean clock arrival at the block's registers. The port registers
are clocked within 46.9 ps (5% of the core period) of that mean, in run 020
within 24.3 ps at SS (sign-off's clocks check), except the 661 F1 registers
that capture ``fill_*``. These are built about 87 ps ahead at SS and 49 ps at
FF (``make clock-report``, run 020), so that the fill bus meets its hold
without delay cells, and the fill budget of 470 ps still holds with 37.4 ps to
spare at SS (``make path-report``, run 020). Minimum delays are zero at every
port. Each input is taken as driven by a ``BUFx2_ASAP7_75t_R``
and each output as loaded with 4 fF. A weaker driver or a heavier load must be
timed at chip level with the timing models.

.. list-table:: Functional budgets (``uop_cache_func.sdc`` from ``make views``, run 020)
   :header-rows: 1
   :widths: 46 14 14 26

   * - Ports
     - Clock
     - Input
     - Output
   * - ``fetch_valid``, ``fetch_addr``
     - core
     - 420 ps
     -
   * - ``fill_valid``, ``fill_addr``, ``fill_start``, ``fill_end``,
       ``fill_count``, ``fill_ops``
     - core
     - 470 ps
     -
   * - ``fetch_ready``, ``fill_ready``
     - core
     -
     - 520 ps
   * - ``op_valid``, ``op_hit``, ``op_count``, ``op_data``
     - core
     -
     - 520 ps
   * - ``op_ready``
     - core
     - 520 ps
     -
   * - ``ring_in``, ``ring_out``
     - ring
     - 2.0 ns
     - 2.0 ns
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - core
     - 420 ps
     - 520 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ring
     - 420 ps
     - 520 ps

For example, the mean ``core_clk`` arrival is 425.7 ps at SS. A fetch address
launched by a chip register that is clocked at that same moment may take 420 ps
to reach the pin. ``op_ready`` gets the budget of the ops because it comes back
across the front end with them. In scan shift every port has 2.5 ns each way on
its clock. The reset pins are asynchronous and are bounded only inside the
block, by one core period (937.5 ps) from the pin to their synchronizers.

The timing models give the block's own requirements at its pins, counted from
the edge at the clock pin rather than from the mean arrival. The table gives the
worst of the bits that the read-back compares. Setup is the time
before the next edge at the clock pin by which the data must stand at the
driving cell's input, and hold the time after the edge for which it must stay,
both with the uncertainty. Clock to output runs from the edge at the clock pin to
the output pin.

.. list-table:: Port timing from the models in ps (``make check-views``, run 020)
   :header-rows: 1
   :widths: 30 20 16 16 18

   * - Ports
     - Figure
     - SS
     - FF
     - Worst bit
   * - ``fetch_valid``, ``fetch_addr``
     - setup, hold
     - -25.7, 326.8
     - -43.4, 215.7
     - ``fetch_valid``, ``fetch_addr[6]`` (``fetch_addr[19]`` at FF)
   * - ``fill_*``
     - setup, hold
     - -28.1, 364.8
     - -18.8, 217.8
     - ``fill_valid``, ``fill_ops[3]`` (``fill_ops[155]`` at FF)
   * - ``op_ready``
     - setup, hold
     - -86.1, 350.4
     - -53.9, 208.2
     -
   * - ``ring_in``
     - setup, hold
     - 486.1, 89.5
     - 228.2, 62.3
     - ``ring_in[4]`` (``ring_in[7]`` at FF), ``ring_in[7]``
   * - ``fetch_ready``
     - clock to output
     - 615.7 to 745.9
     - 350.7 to 418.3
     -
   * - ``fill_ready``
     - clock to output
     - 637.3 to 737.0
     - 370.9 to 424.2
     -
   * - ``op_valid``, ``op_data``
     - clock to output
     - 528.3 to 691.4
     - 293.9 to 383.8
     - ``op_data[1215]``, ``op_valid``
   * - ``ring_out``
     - clock to output
     - 376.3 to 485.8
     - 198.9 to 248.8
     - ``ring_out[7]``, ``ring_out[0]``

The hold figures are large because the block's registers are clocked about
426 ps after its clock pin at SS. A chip register clocked near the block's mean
arrival meets them with no delay on its path.

Timing models
=============

Each model describes the block in functional mode at one corner as one cell with
setup and hold checks at the inputs, clock-to-output arcs, the clock tree delay
and the pin loads. The chip must time it as follows.

* Propagated clocks. With ideal clocks the timer takes the model's own
  insertion delay out as well, and every figure moves by about that delay.
* The chip's 5% early and late cell derates on the model's instance. The
  clock-to-output arcs are written without the derates, and the setup and hold
  checks with them, so the derates bring the arcs to the block's own timing.
  Without them the clock to ``op_data[0]`` at SS reads 616.4 ps against the
  block's 646.7 ps, and 583.8 against 555.2 ps at the early end (run 008). The
  chip must not derate the checks again.
* The driving cell and load as in section Port budgets, or the chip's own.

The model writer leaves out the exceptions that name ``-to`` or ``-through``,
and says so in each timing view's log. These are the four exceptions on the ring
crossing inside the block, which both modes share.

.. list-table:: Exceptions left out of the models (``uop_cache_func.sdc`` from ``make views``, run 020)
   :header-rows: 1
   :widths: 48 52

   * - Exception in the block's constraints
     - What the chip applies instead
   * - ``set_max_delay 937.5 -ignore_clock_latency -from core_clk -to
       ring_clk``
     - the same bound, and no hold check, on any chip path from a ``core_clk``
       register to a ``ring_clk`` pin of the block
   * - ``set_max_delay 937.5 -ignore_clock_latency -from ring_clk -to
       core_clk``
     - the same on any chip path from a ``ring_clk`` pin of the block to a
       ``core_clk`` register
   * - ``set_false_path -hold -from core_clk -to ring_clk``
     - no hold check between the two clocks in that direction
   * - ``set_false_path -hold -from ring_clk -to core_clk``
     - no hold check in the other direction

These paths run between registers inside the block, and a model holds no
internal paths, so no arc of the models changes by leaving them out. In run
020 the slowest crossing path from ``core_clk`` to ``ring_clk`` has 141.8 ps of
data delay and keeps 754.1 ps of its bound at SS, and the slowest from
``ring_clk`` to ``core_clk`` has 434.2 ps and keeps 456.3 ps (``make
path-report``, functional mode at SS). Every model arc is related to its pin's
own clock. The models' minimum periods are 896.2 ps on ``core_clk`` and
697.8 ps on ``ring_clk`` at SS (``uop_cache_ss.lib`` of run 020), and in run
008 they equalled the block's own register-to-register figures. The chip's
clocks must still be declared asynchronous in the same way, with these bounds
and never with clock groups, for any chip path between them. A chip that times
the block flat from its netlist and parasitics reads the four lines from the
block's constraints.

The exceptions on the reset pins start at the pins and name no ``-to``, but a
model cannot carry a bound that ignores clock latency. The models therefore give
``core_rst_n`` and ``ring_rst_n`` an ordinary setup check on their own clock
and no hold check. Inside the block the path from each pin to its synchronizer
uses 222.1 ps and 90.4 ps of its 937.5 ps bound at SS (``make check-views``,
run 020). The chip
should treat both pins as asynchronous.

Scan shift models
-----------------

For scan shift there is a model at each corner as well, written like the
functional ones in a session with one corner loaded, without the driving
cells and on the same parasitics. Both clocks run at 10 ns and every port
has 2.5 ns each way on its own clock. Chains 0 to 14 are timed on
``core_clk`` and chain 15 on ``ring_clk``.

The shift mode holds ``scan_en`` at 1, so a model made from it would carry no
arc at ``scan_en``, which the chip must time at 100 MHz because it falls
before every capture and rises after it. The shift models are therefore
timed in ``uop_cache_shift_model.sdc``, which the views step derives from the
shift constraints in three ways:

* The case analysis on ``scan_en`` is taken out.
* ``scan_en`` keeps its 2.5 ns budget on ``core_clk`` and gets the same budget
  on ``ring_clk`` as well. It reaches the SE pins of both domains, 12,375 on
  ``core_clk`` and 95 on ``ring_clk``.
* Two false paths cut ``scan_en`` on ``core_clk`` to the ``ring_clk``
  registers and ``scan_en`` on ``ring_clk`` to the ``core_clk`` registers, so
  that each domain is timed on its own clock's budget. Without them the
  crossing bound of 937.5 ps applies and fails by about 3.9 ns at SS.

Nothing else in the shift timing moves: every figure of the block is the
same in both files on release 2.0's layout. The model writer leaves the two
false paths out, as it does the crossing exceptions, so the chip must cut the
two cross pairings as ``uop_cache_shift_model.sdc`` does.

.. list-table:: Scan ports in the shift models in ps (``make check-views``, run 025)
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports
     - Figure
     - SS
     - FF
   * - ``scan_in[14:0]``
     - setup, hold
     - -51.8, 382.3
     - -27.1, 227.9
   * - ``scan_in[15]``
     - setup, hold
     - 162.0, -8.3
     - 76.0, 15.2
   * - ``scan_en`` on ``core_clk``
     - setup, hold
     - 1,424.6, 365.6
     - 657.2, 225.9
   * - ``scan_en`` on ``ring_clk``
     - setup, hold
     - 827.9, -203.6
     - 403.1, -92.5
   * - ``scan_out[14:0]``
     - clock to output
     - 565.3 to 762.7
     - 325.9 to 441.6
   * - ``scan_out[15]``
     - clock to output
     - 483.3 to 572.3
     - 244.5 to 284.8

At every other port the shift models give the functional models' figures,
because the port paths are the same in both modes.

Reading the views back
======================

``make check-views`` reads the views in ``build/handoff/`` as the chip would,
and ``make check-views-selftest`` shows that it fails on a doctored pin order,
an abstract without its M3 blockage and a model of the wrong corner.

* The abstract's pins against the GDS pin shapes and labels, the netlist ports
  and the models' pins.
* Each signal pin against the pin order and the planned edge and layer, with
  the op lanes in order.
* The abstract's pins against ``flow/uop_cache.pins``, the fixed list from
  which the flow places them, so that a pin away from its place in earlier
  releases fails.
* The blockage over the sensor and its 4 um halo on M1 to M5 in the abstract,
  and no shape there in the GDS.
* The ``VDD_SENSOR`` pin over the sensor and apart from the logic straps, and
  every bump feed point of ``signoff/power_sources.toml`` on a pin of its net.
* The cells that the GDS leaves empty, the constraints' derates and modes, and
  the sensor's views.
* Each model at SS, TT and FF against the block's own timing from the netlist,
  the parasitics and the functional constraints, with the chip's clocks,
  derates, drivers and loads. Setup and hold are compared at inputs of every
  interface and clock to output at its outputs, and a figure more than 5 ps off
  fails.
* Each shift model in the same way, against the block's timing in
  ``uop_cache_shift_model.sdc``, with every ``scan_in`` and ``scan_out`` bit
  and the setup and hold of ``scan_en`` on each clock as well. An input
  without a setup or hold check fails, so a model without its ``scan_en``
  arcs fails. ``make check-views-selftest`` reads the FF shift model at SS,
  which must fail.

On run 025 every figure agrees within 5 ps but one at SS and TT, in both
modes alike. At FF all agree within 3.93 ps (56 and 116 figures).

.. code-block:: text

   MODEL FAIL: SS: 1 of 56 figures differ by more than 5 ps, such as hold at op_ready 366.5 ps in the block, 374.1 in the model
   MODEL FAIL: TT: 1 of 56 figures differ by more than 5 ps, such as hold at op_ready 278.4 ps in the block, 283.4 in the model
   MODEL PASS: FF, 56 figures within 5.0 ps of the block's own timing, worst +3.93 ps

This is open in ``signoff/pending``. The models ask the chip to hold
``op_ready`` 7.7 ps longer at SS and 5.0 ps longer at TT than the block
needs, which is on the safe side. On run 024, the same flow without the line
queue region, every figure agreed within 2.54 ps.

Up to release 1.1 the hold at ``op_ready`` was the exception. The models gave
it as 285.6, 220.6 and 180.0 ps at SS, TT and FF against the block's own 278.6,
216.2 and 176.8 ps, so the read-back of run 008 failed at SS. In the block this
hold is set by a register of the skid buffer, ``op_count[3]``, and not by a
clock gate enable, through 154 ps of logic. The model's table lies 7.1 ps above
the block's own check for falling data and 2.5 to 3.0 ps above it for rising
data, from the smallest to the largest clock and data slews of the table, and a
model written without derates is still 7.4 ps and 2.7 ps above. Every other
input's table equals the block's check, so the cause lies in how the model
writer characterizes this one pin, which we have not found. The error was on
the safe side, because the chip was asked to hold ``op_ready`` about 7 ps
longer than the block needs. With the layouts of releases 1.2, 1.3 and 2.0
the models and the block agree at ``op_ready`` too (350.4 ps in the model and
350.1 ps in the block at SS in run 020, 336.2 and 335.9 ps in run 016, 312.1
and 309.6 ps in release 1.2). It came back with release 2.1's layout, where
the block's hold at ``op_ready`` is set by the skid register
``u_output_skid.output_valid`` through an ``AO332`` gate, 366.5 ps at SS
against 374.1 ps in the model.

Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 16 24 42

   * - Pin
     - Active
     - Minimum low
     - Clears
   * - ``core_rst_n``
     - low
     - 8 ``core_clk`` cycles
     - the cache contents, pipeline, counters, SENSOR_CTRL and the core side
       of the ring crossing
   * - ``ring_rst_n``
     - low
     - 4 ``ring_clk`` cycles
     - the ring node and the ring side of the crossing

The minimum lengths come from the Micro-op cache specification, section Resets.
Both pins may change at any time, and each is synchronized to its own clock
inside the block. No flip-flop has an asynchronous reset, so the clocks must run
during reset, and both resets must be applied after power-up. Either reset may
be applied alone or both together, and the other domain keeps working. What the
ring master must send while a node is in ring reset is given in the Micro-op
cache interface, section Reset at the ports. After a core reset the node serves
ring requests again after a hold-off of 15 core cycles.

Register ring
=============

The sixteen caches and the ring master form one daisy chain. The master's output
feeds ``ring_in`` of the first cache, each ``ring_out`` feeds the next cache's
``ring_in``, and the last cache's ``ring_out`` returns to the master. A cache is
addressed by its position in the chain, as a hop count from 0 for the first
cache to 15 for the last. The caches are identical and need no strap pins. Each
cache delays the byte stream by one ``ring_clk`` cycle.

All sixteen caches and the master share ``ring_clk`` and ``ring_rst_n``.
``ring_out`` leaves a register directly, 376.3 to 485.8 ps after the edge at the
block's ``ring_clk`` pin at SS. A receiving cache needs ``ring_in`` at most 2.0
ns after its mean clock arrival, so the wire between two neighbours and the skew
of ``ring_clk`` between them must fit into 2.0 ns less the sender's
clock-to-output delay. The frame format and the register map are in the
Micro-op cache interface.

Scan
====

The block has 16 scan chains with one shared ``scan_en``. The scan pins are on
the north edge on M5, with the clock and reset pins.

.. list-table:: Scan chains (``scripts/scan_chains.py`` on the netlist in ``make checks``, run 020)
   :header-rows: 1
   :widths: 22 22 18 38

   * - Chains
     - Clock
     - Flops
     - Ports
   * - 0 to 13
     - ``core_clk``
     - 815 each
     - ``scan_in[i]`` to ``scan_out[i]``
   * - 14
     - ``core_clk``
     - 812
     - ``scan_in[14]`` to ``scan_out[14]``
   * - 15
     - ``ring_clk``
     - 93
     - ``scan_in[15]`` to ``scan_out[15]``

A shift therefore takes 815 cycles. ASAP7's scan flop has an inverting output,
so a chain of an odd number of flops returns its data inverted at
``scan_out``. Every chain does so except chain 14, with 812 flops. The DISABLE
register is on chain 8, the 632nd flop from ``scan_in[8]``. In release 1.3 it
was on chain 9, the 387th flop. In releases 1.1 and 1.2 chain 8 held the
DISABLE register right after the flush register, so it had 816 flops and
chain 14 had 811. Chain 8 was then the one returned not inverted, and a shift
took 816 cycles. Chain 15 must not be joined to a core chain, since it runs on
the other clock.

``scan_en`` is held at 0 in functional mode, where the constraints fix it by
case analysis, so the chip must drive it low in functional operation. At 1 it
shifts every chain and opens every clock gate, and both clocks then run at
10 ns. The shift constraints hold it at 1 and give every port 2.5 ns each way on
its clock.

Sensor
======

The sensor ``thermal_droop_sensor`` (instance ``u_sensor``) sits inside the
block, centred on the channel between the east pair of op-slot macro stacks at
the height of the op-slot macros' centroid. It must stay within 30 um of that
centroid to watch the hottest array. A 4 um halo around it holds no cells and
carries routing blockages on M1 to M5. Its views are written by the project from
the analog team's figures.

.. list-table:: Sensor figures behind its views
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - outline
     - 12 x 16 um, signal pins on M6, supply pins on M7
   * - ``CTRL[8:0]`` to rising ``CLK``
     - setup 150 ps, hold 30 ps
   * - ``READING[12:0]`` after rising ``CLK``
     - valid at 250 ps, earliest change at 0 ps, at every corner
   * - power
     - 0.5 mW from ``VDD_SENSOR``

Only the valid time is given for ``READING``, so it may change at the clock
edge. Each corner's view carries the 250 ps as the arc's one delay, and the
block's constraints derate that delay to 0 for early paths
(``set_timing_derate -early 0.00 -cell_delay`` on the sensor's library cell,
carried into the hand-off constraints of both modes). A chip that times the
sensor from these views must apply the same derate, or hold at the capture
registers is checked against the 250 ps arc. The simulation model answers each
rising ``CLK`` with ``READING = {CTRL, 4'b1010}``.

Cells the chip fills
====================

The GDS contains the SRAM and sensor cells as empty cells, because the kit and
the analog team ship no layout for them. The chip's stream merge must replace
each with its owner's layout, under the same cell name.

.. list-table:: Empty cells in ``uop_cache.gds`` (``make check-views``, run 020)
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Placed
     - Layout from
   * - ``fakeram_256x64``
     - 22
     - the SRAM owner (op-slot and pool banks)
   * - ``fakeram7_64x256``
     - 2
     - the SRAM owner (tag banks)
   * - ``thermal_droop_sensor``
     - 1
     - the analog team

Estimates
=========

The SRAMs have one typical timing view, which the block uses at every corner
with a 10% derate. Every figure that rests on it is therefore an estimate: the
internal slack and the models' minimum periods, hold at the SRAM inputs, and
the drop and power figures, which take 2.23 mW for each SRAM in place of a
view (2 mW up to release 1.3).

The sign-off status of the block is given in the README.
