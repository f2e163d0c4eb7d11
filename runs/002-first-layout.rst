First layout to GDS
===================

The first netlist went through every layout stage to a merged GDS, with the
flow of commit ``67c5df1``. Placement, clock tree and routing met setup at
SS and hold at FF in the flow's own timing, and the router finished clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS setup SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - router violations
     - utilization
   * - placed
     - +82.1
     - 0
     -
     -
     - 56%
   * - clock tree
     - +14.0
     - 0
     - +3.9
     -
     -
   * - routed, extracted
     - +11.0
     - 0
     - +10.0
     - 0
     - 59.4%

The die is 176.47 x 281.88 um. The sensor sits 23.22 um from the op-slot
macros' centroid. Scan has fifteen chains of about 815 flops on ``core_clk``
and one of 93 on ``ring_clk``, none ending on a synchronizer's first stage.
The whole layout takes about two minutes on four threads.

Two things were changed to get there. Stacked macros first abutted, and the
router left violations at the lowest SRAM pins, so each position is now
42.48 um (a gap of 0.48 um). The grid generator drew no straps for
``VDD_SENSOR``, so the sensor's straps are drawn by a script on the database.

What this run left for later: 15,008 hold cells (4,502 on scan inputs, 636
on SRAM pins, 3,441 on other data pins), clock skew of 37.7 ps on
``core_clk``, and no drop analysis. The picture drew every layer because the
viewer's window mode failed to save an image.
