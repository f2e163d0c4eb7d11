Port buffers, scan order and hold repair
========================================

Run 003 left two failures (37 unbuffered ports, hold at FF 0.8 ps short)
and the layout carried about 15,200 hold cells. Four runs of the layout, each
judged by sign-off's slack, electrical and clocks checks, led to the flow of
commit ``d8f3d82``.

The port buffers were inserted once after the floorplan, and later repair
passes resized or removed them. Each switching port now gets one buffer at
placement, the buffer and its net are protected from repair, and the route
stage fails if a port meets anything but one buffer or tie cell.

Most hold cells were on scan inputs, where a chain ordered by location alone
hopped between clock-gate branches whose insertion delays differ. Ordering
each chain by gate branch first, then by location, took those from 4,502 to
about 200 without longer wires. The SRAM clocks came one gate level later
than the registers that drive their pins, so each SRAM's own gate was moved
one level up the tree, which took the SRAM pins from 1,018 hold cells to 440.
Hold is now repaired last on extracted routes with an 8 ps margin, since
sign-off extracts afresh and times one corner at a time. One run then broke
the slew limit at SS on a delay cell that drove both tag banks (451 ps
against 320), so delay cells that drive macro pins are swapped for buffers
before a last slew and hold pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - This run
   * - setup WNS at SS (ps)
     - +46.5
     - +50.5
   * - hold WNS at FF (ps)
     - -0.8
     - +5.6
   * - ports without a buffer
     - 37
     - 0
   * - hold cells
     - about 15,200
     - 7,096
   * - cells without taps
     - 66,751
     - 61,130
   * - utilization
     - 59.0%
     - 57.9%
   * - port register skew at SS (ps)
     - 18.8
     - 23.0

What stays weak: about 2,400 hold cells remain on input-port paths (the 5%
derate on the port clock reference gets no reconvergence credit) and about
3,900 between gate branches. The hold repair does not settle exactly, so the
count moves by a few hundred after small changes, although a rerun of the
same inputs is identical.
