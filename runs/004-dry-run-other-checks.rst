The remaining sign-off checks on the routed design
==================================================

The groups that run 003 left out were run on the layout of 00:28 (flow
working tree after commit ``d215f3d``, port buffers kept and a hold margin
added): gate-level simulation, size, equivalence, RTL match, structure,
crossings, power, drop, DRC and LVS. Only the crossings check failed.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  crossings    5 of 6 items passed
           fail other/core_rst_n: ... matches no crossing that an earlier entry
           has not taken
   PASS  power        4 of 4 items passed   (62.53 mW on test=workload, TT)
   PASS  ir           3 of 3 items passed
           drop/VDD 1.2517 %, drop/VDD_SENSOR 0.10386 %, drop/VSS 1.3871 %
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

The configuration had an entry of scheme ``other`` for scan shift, naming the
reset pins and the handshake registers. In shift both clocks are 10 ns and
are timed together, so the command finds no crossing there, and an entry
that matches nothing fails. The entry was removed; the functional entries
(reset, synchronizer, qualified) matched all 393 crossings.

Of the 62.5 mW at full load, 48.7 mW is the macros' 2 mW each as the
specification assumes, and 13.8 mW is standard cells (2.4 mW of it clock).
