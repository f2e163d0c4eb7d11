First whole sign-off run from a clean checkout: SIGNOFF PASS
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
``d8f3d82``: synthesis, the whole layout, every check of the sign-off command
in both modes at SS, TT and FF, then the project's own checks. It took 28
minutes on eight jobs, most of it the constraint audit.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - +50.5
     - +201.3
     - +277.0
     - +25.7
     - +17.6
     - +5.6
   * - shift
     - +546.5
     - +707.5
     - +796.9
     - +25.7
     - +17.6
     - +5.6

The drop was 1.25% on ``VDD``, 1.39% on ``VSS`` and 0.10% on ``VDD_SENSOR``
(limit 2% each). The router and the DRC deck found no violation, and LVS
found no open, short or unlabelled port. The figures are in
``runs/signoff.csv``, which this run wrote.

The project's own checks then ran. The four-state reset check passed on the
RTL and the synthesized netlist, the SLVT share was 1.1%, the idle power
ratio 7.2% at TT and 8.4% at SS, and the drop per net as above. The scan
shift check failed twice on its own script, not on the chains: it did not
follow the clock-strength inverters (CKINVDC) that timing repair puts on
functional nets a chain passes through, and it refused a summary line that
the stitching now writes. With both fixed it traced 16 chains and 12,314
flops, each bit at ``scan_out`` after exactly its chain length, and its
selftest still fails on every bad case. The figures that rest on the SRAM
views are estimates, because those views are typical only.
