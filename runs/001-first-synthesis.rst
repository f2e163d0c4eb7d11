First synthesis at full size
============================

The whole RTL was synthesized for the first time at the slow corner with
``POOL_FIELDS`` at 6, the planned value and the top of the allowed range.
The working tree was that of commit ``a81029d``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 47,589 (47,897 before the packer's F1 compare moved)
   * - flip-flops
     - 12,314
   * - clock gates
     - 94
   * - standard-cell area
     - 7,324 um2 (25,686 um2 with the macros)
   * - SLVT share
     - 2.5%
   * - estimated slack at SS
     - met by 1 ps (ideal clocks, wire estimate)

The count is the nearest to the planned 50,000 cells that the range of 4 to
6 fields allows, so ``POOL_FIELDS`` stays at 6 and the outline was computed
from this netlist: 53% of 26,078 um2 gives a core of 175.39 x 280.80 um.

The packer's occupancy loop was the closest path, met by 1 to 3 ps with the
32-bit field compares inside it. They moved into F1, where the incoming group
is compared with the stored fields and with the group in F2, and the loop now
keeps about 60 ps at SS for some 5,600 more cells.

The equivalence check proved this netlist equal to the RTL (scan_en held low,
25 macros compared at their pins).
