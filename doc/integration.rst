================================
Micro-op cache integration notes
================================

The ``uop_cache`` block is placed once for each of the sixteen cores. It is a
hard block of 176.47 x 281.88 um in the first layout, taller than wide, with the
fetch and fill buses on the west edge, the ops on the east edge, the register
ring on the south edge and the clock, reset and scan pins on the north edge. It
holds 24 SRAM macros and the thermal and droop sensor. The chip supplies two
clocks, two resets, the logic supplies, a quiet sensor supply and the scan
signals, and chains the sixteen caches on one register ring.

Hand-off views
==============

``make views`` writes every file that an integrator needs into
``build/handoff/`` from the final layout. The sensor's own views stay in
``views/`` of the repository.

.. list-table:: Hand-off views in ``build/handoff/``
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Contents
   * - layout
     - ``uop_cache.gds``
     - the routed block. The SRAM and sensor cells are empty, because neither
       ships a layout, and the chip's stream must supply them.
   * - abstract
     - ``uop_cache.lef``
     - outline, signal pins, supply pins and routing obstructions
   * - timing models
     - ``uop_cache_ss.lib``, ``uop_cache_tt.lib``, ``uop_cache_ff.lib``
     - functional mode at SS (0.63 V, 100 C), TT and FF, each written in a
       session of its own
   * - netlist
     - ``uop_cache.v``
     - the routed netlist with stitched scan chains
   * - parasitics
     - ``uop_cache_ss.spef``, ``uop_cache_tt.spef``, ``uop_cache_ff.spef``
     - extracted from the routed layout for each corner (ASAP7 has one set of
       RC rules, so the three are the same extraction)
   * - constraints
     - ``uop_cache.sdc``
     - the functional constraints as read on the final layout, with the port
       budgets worked out against the built clock tree
   * - sensor views
     - ``views/thermal_droop_sensor.lef`` and its ``_ss``, ``_tt`` and
       ``_ff`` Liberty files
     - abstract and timing of the sensor, written from the analog team's
       figures
   * - pin order
     - ``uop_cache.pins``
     - every signal pin with its edge, layer and position, in order along each
       edge (the format is in its first line)

The pin order is a hand-off view in its own right. The op queue is placed
against it, because each op lane's 152 pins lie together, from lane 0 at the
bottom of the east edge to lane 7 at the top. The SRAMs have a typical timing
view only, so timing through them in the models is an estimate.

Supplies and bumps
==================

.. list-table:: Supplies
   :header-rows: 1
   :widths: 18 42 40

   * - Net
     - Use
     - Bumps
   * - ``VDD``
     - standard cells and SRAMs, at core voltage
     - checkerboard with ``VSS``
   * - ``VSS``
     - ground of the cells, the SRAMs and the sensor
     - checkerboard with ``VDD``
   * - ``VDD_SENSOR``
     - the sensor's quiet supply, at core voltage
     - its own, over the sensor

The bump plan, with its pitch, pads and counts, is in the specification, section
Power grid. ``VDD_SENSOR`` comes from its own bump, centred over the sensor at
(119.70, 161.98) um from the block's lower left corner in the first layout. Its
block pin is an M9 strap of 1.6 x 16 um under that bump. ``VDD_SENSOR`` must
stay a separate net up to its bump, and ``VSS`` is shared.

The static drop inside the block was analysed with bumps at these positions. A
chip bump map that puts them elsewhere needs that analysis run again. The
block's limit of 2% on each rail covers the drop from its bumps to its cells,
and the drop in the package and the chip comes on top of it.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 20 22 42

   * - Port
     - Functional
     - Scan shift
     - Source
   * - ``core_clk``
     - 1041.667 ps
     - 10 ns
     - 6/5 of the 800 MHz LPDDR5 clock
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - the ring's own clock, asynchronous to ``core_clk``

Both clocks are timed with 30 ps of setup and 8 ps of hold uncertainty, and the
jitter of the chip's clocks at the block's pins must fit in them. The timing
models carry the block's own clock insertion delay, so we balance the chip's
tree against them rather than against the budgets alone. Every transfer between
the two clocks is synchronized inside the block, and the chip needs no phase
relation between them.

Port budgets
============

The budgets below are the delays outside the block in functional mode. They are
counted from the mean clock arrival at the block's port registers, which are
clocked within 52 ps (5% of the core period) of that mean. Minimum delays are
zero at every port. Each input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and each output to be loaded with 4 fF. A weaker driver
or a heavier load must be timed at chip level with the timing models.

.. list-table:: Functional budgets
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

``op_ready`` gets the budget of the ops because it comes back across the front
end with them. In scan shift every port has 2.5 ns each way on its clock. The
reset pins are asynchronous and are bounded only by one core period
(1,041.7 ps) from the pin to their synchronizers.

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

Both pins may change at any time, and each is synchronized to its own clock
inside the block. No flip-flop has an asynchronous reset, so the clocks must run
during reset, and both resets must be applied after power-up. Either reset may
be applied alone or both together, and the other domain keeps working. What the
ring master must send while a node is in ring reset is given in the Micro-op
cache interface, section Reset at the ports. After a core reset the node serves
ring requests again after a short hold-off (Micro-op cache specification,
section Resets).

Register ring
=============

The sixteen caches and the ring master form one daisy chain. The master's output
feeds ``ring_in`` of the first cache, each ``ring_out`` feeds the next cache's
``ring_in``, and the last cache's ``ring_out`` returns to the master. A cache is
addressed by its position in the chain, as a hop count from 0 for the first
cache to 15 for the last. The caches are identical and need no strap pins. Each
cache delays the byte stream by one ``ring_clk`` cycle.

All sixteen caches and the master share ``ring_clk`` and ``ring_rst_n``.
``ring_out`` leaves a register directly. A receiving cache expects ``ring_in``
at most 2.0 ns after the clock edge, so the wire between two neighbours and the
skew of ``ring_clk`` between them must fit into 2.0 ns less the sender's
clock-to-output delay. The frame format and the register map are in the
Micro-op cache interface.

Scan
====

The block has 16 scan chains with one shared ``scan_en``. Chains 0 to 14 hold
the ``core_clk`` flops and chain 15 the ``ring_clk`` flops, so chain 15 must
not be joined to a core chain. ``scan_en`` is held at 0 in functional mode. At 1
it shifts every chain and opens every clock gate, and both clocks then run at
10 ns. The chain lengths are in the specification, section Scan.

Sensor placement
================

The sensor sits inside the block, centred on the channel between the east pair
of op-slot macro stacks at the height of the op-slot macros' centroid. It must
stay within 30 um of that centroid to watch the hottest array, and the
specification derives its distance (section Macro stacks). A 4 um halo around it
holds no cells and carries routing blockages on M1 to M5. The chip must add
nothing over the halo on those layers, and its power straps on M8 and M9 must
leave the ``VDD_SENSOR`` strap and bump clear.

Open items
==========

The sign-off status of the block is given in the README.
