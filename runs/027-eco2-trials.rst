Run 027: ECO 2 trials
=====================

Run 027 tried the layout stage of ECO 2 in several forms on release 2.1's
routed database (the DEF of runs 025 and 026), each with ``make eco2-layout``
from ``build/`` and the stage's own timing on extracted wires, before any
release run. Slacks are the flow's, setup at SS and hold at FF, in ps. Three
trials were also signed off in part with ``signoff run
signoff/uop_cache_eco2.toml --only ...``.

The counters' ``D`` pins had 69.8 to 107.7 ps of setup in release 2.1's
sign-off (the drop counters) and 192 to 430 ps (``installed``). Their late
part is the packer's close logic.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Trial
     - Worst counter slack
     - Result
   * - A: an OR of each ``D`` pin with a force term, in the nearest cluster
       by the release's slack, terms where spares were left
     - -190.0
     - 22 of 32 registers missed setup. An ``ao22`` beside the register cost
       55 to 65 ps (``drop_full[7]`` +76 to +16), one at ``spare_c04``, 17 um
       away, about 105 ps, and terms strung over far clusters reached 200 ps
       a gate on 200 to 330 ps edges.
   * - B: the count held through the scan multiplexer, bit 0 of
       ``drop_duplicate`` behind a ``nand2`` and ``ao21`` on its sum bit 1
     - -18.6
     - Every other register met setup, the selects with 112 ps or more.
       Bit 0's gates add 95 ps to the sum bit's path.
   * - C: B with a ``nor2`` and ``oa21`` on the earliest sum bit (bit 6)
     - -117.2, then -5.4
     - The ``nor2`` first came 52 um away. Taken first, beside the register,
       it left -5.4 ps.
   * - D: C with one ``ao21`` on the inverted sum bit 4, the input of that
       bit's inverter
     - +26.0
     - All counters met timing. Sign-off (``--only`` the logic, layout and
       timing groups): ``equiv``, ``rtl``, ``slack``, ``routing``, ``lvs``
       and ``drc`` passed, ``electrical`` failed with 58 pins over the 320
       ps slew limit, worst 398.8 ps at ``drop_overflow[0]``'s ``QN``, which
       ran 43 um to its term and 68 um the other way to a scan input gate.
       ``frozen`` found V5, M6, V6 and M7 changed (65 and 49 shapes).
   * - E: D with the terms first and ``installed`` behind ORs on its ``D``
       pins
     - -30.9
     - No slew miss, but the ORs of ``installed`` were pushed 58 um away.
   * - F: all four counters through the scan multiplexer, each scan input
       gate in or next to the term cluster of the bit that feeds it, the
       farthest terms first
     - +26.5
     - No slew or capacitance miss. Selects +112.8 ps and up, the one late
       gate +26.5 ps, hold at FF 47.6 ps and up. Sign-off of the whole ECO
       level: 28 checks passed, with setup +32.0 ps at SS, hold +5.0 ps at FF
       and the worst slew 304.3 ps at a scan input gate 66 um away. It failed
       ``frozen``, whose list of held layers still had V5 to M7 (60 and 39
       shapes changed), and ``record``, which had no row for the level yet.

Trial F is the design of section ECO 2 of the specification. The review of
its plan (``doc/design_review.rst``, rows 54 to 63) found no wrong value in
any case near 255. From it the stage now also times the scan inputs, the
floorplan check prints the spares' reach after an ECO, the held layers are
V7 and above, and the ceiling of rerouted nets came down from 250 to 175.

Lines from the stage's log for trial F::

    eco2: drop_duplicate bit 0, release slack 82.8 ps, D behind eco2_drop_duplicate_next_0, AO21 on the inverted sum bit 4
    eco2: 75 spare cells connected
    eco2: 144 nets to route, 37 of them left by a register pin, 14 tie nets
    eco2: 0 pins over the slew limit, 0 over the capacitance limit
    worst slack max 19.9
    worst slack min 9.0

The worst setup of 19.9 ps is the release's F1 gate enable, which the flow
reads 12 ps lower than sign-off, and it did not move.
