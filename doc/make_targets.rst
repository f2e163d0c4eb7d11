============
Make targets
============

Every target runs from the repository's top folder. The layout targets build
the base ``uop_cache`` in ``build/`` and, with ``LEVEL=uop_cache_short``, the
derivative in ``build/uop_cache_short/``; ``build/`` holds every output and is
never committed. The tools that run each step are listed in
``tools/README.rst``.

The test command, which CI runs on a clean checkout, is ``make ci``. It runs
the sign-off command's function checks (lock, design, bench, coverage,
mutants) once, and for each level the flow through placement with its own
stops, the equivalence check of the placed netlist against the RTL, the early
sign-off of the placed layout and the floorplan check, with the derivative's
pin file against its generator. Then the whole bench at 1.041667 ns and the
proof of fault 17, each with its selftest, and the saturation test on
counters that wrap.

=================================  ===============================================================================================
Target                             What it does
=================================  ===============================================================================================
``make ci``                        the test command above
``make synth``                     synthesis at the slow corner to ``build/synth/``
``make finish``                    the layout, floorplan to merged GDS, in ``build/pnr/`` (or the level's folder)
``make views``                     the hand-off views of both levels, in ``build/handoff/`` and ``build/uop_cache_short/handoff/``
``make signoff``                   both levels from the RTL to GDS, the sign-off command, the project's own checks and ``bench-960``
``make checks``                    the project's own checks alone, the sensor keep-out on the routed layout among them
``make bench-960``                 every bench run on the RTL at the 0.96 GHz grade's core period, 1.041667 ns
``make check-views``               the hand-off views read back against the layout, the block's timing in both modes and the frozen pins
``make path-report``               the worst path of each class from the last sign-off run
``make hold-compare``              hold at FF of each end, the flow's routed timing against the last sign-off run
``make clock-report``              clock insertion by gate branch, hold cells by class and place, and the tree's leaves
``make spare-report``              every spare cluster with its place and free cells, and ``spares.tsv`` for an ECO
``make check-floorplan``           the placed layout against the level's floorplan, scan and spare targets
``make band-report``               the west band's density and M6 use over each macro column at global route
``make derive-pins``               the derivative's pin file from the base's, on its floorplan
``make equiv``                     the equivalence check of the synthesized netlist against the RTL (``EQUIV_NETLIST=FILE`` for another)
``make check-keepout``             no wire or via of M1 to M5, special nets included, in the sensor or its halo of the routed layout
``make check-floorplan-def``       the floorplan check on the placed DEF as it stands, without bringing the layout up to date
``make check-derived-pins``        the derivative's pin file against its generator's output
``make idle-detail``               the idle power by cell class and the input buses' wire, at TT
``make layout-picture``            the picture of the routed layout
``make rtl-lint``                  the RTL lint
``make prove-fault-17``            the proof that mutant fault 17 changes no output of ``fill_occupancy``
``make check-selftest``            each project check run on its bad case (also ``bench-960-selftest``,
                                   ``check-views-selftest``, ``prove-fault-17-selftest``)
``make bench-saturate-selftest``   the saturation test on four copies of the RTL, each with one counter wrapping
``make sim``                       one bench run in the simulator (``TEST=name``)
=================================  ===============================================================================================
