Sign-off of timing and layout on the first routed design
========================================================

The sign-off command ran its timing and layout groups on the routed design of
run 002 (``--only timing,placement,macros,grid,routing,antenna``). The
function, decks and power groups were not run. It took 29 minutes, most of it
in the constraint audit.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 37 ports meet logic with no buffer or pad between:
           fetch_addr[0], fetch_addr[13], fetch_addr[14], fetch_addr[15], ...
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000766 ns, scan_in[8] to
           u_bank_array.g_slot[6].write_data[37]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: setup_slack_ns=0.046485 hold_slack_ns=-0.000766 cell_area_um2=10024

Setup passes with 46 ps at SS, and the port registers lie within the band
of the mean clock arrival. Two checks failed.

The port buffers are inserted once after the floorplan, but later repair
passes resize or remove them, and ``op_valid`` and ``fetch_ready`` are driven
by gates. The fix is to buffer every port after the last repair and keep
those buffers from being touched.

Hold misses by 0.8 ps on one scan input at FF. The flow repairs hold with
its own parasitics and all corners loaded, and sign-off extracts afresh and
times one corner at a time, so the flow's hold margin has to cover that gap.
