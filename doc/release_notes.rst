=============
Release notes
=============

The ``uop_cache`` block had four releases at the 0.96 GHz grade (core period
1.041667 ns), all with the ports, pin order and outline of release 1.0, and
release 2.0, a drop-in for release 1.3 at 1.0667 GHz, release 2.1, release
2.0 with spare cells, release 2.2, release 2.1 with a metal-only fix, release
2.3, the next base layout with release 2.2's fix in its RTL, release 2.4,
which adds the short-outline derivative ``uop_cache_short`` beside release
2.3's layout, and release 2.5, which times the sensor's ``READING`` against
its whole window at both levels.

Release 2.5
===========

The sensor gives ``READING`` only as valid 250 ps after ``CLK``, so the output
may change at the clock edge. Release 2.4's views gave the arc one delay for
both sides of the window, 250 ps at SS and TT and 0 ps at FF, so hold at SS
and TT and setup at FF were checked against a time that the sensor never gave.
Release 2.5 gives every corner's view the 250 ps arc and derates its early
delay to 0 in the constraints of both modes, so setup takes 250 ps and hold
0 ps at every corner (``doc/spec.rst``, section Sensor). The hand-off
constraints carry the derate, and a chip that times the sensor from its views
must apply it too (``doc/integration.rst``, section Sensor). RTL, bench,
pins, abstract, outline, placement and clock tree are release 2.4's.

The figures come from run 038 (``runs/036-release-2.5.rst``), a whole ``make
signoff SIGNOFF_FLAGS=--record`` of both levels with the path report and
every other project check on a clean checkout of ``9075d47``. Run 039
repeated ``make signoff`` with the record compared on ``5028d48``, and run
040 wrote and read back the hand-off views of ``a5ce25a``, whose constraints
hold each derate once. Run 037 timed release 2.4's layouts with the new views,
and they passed as they stood.

The placed DEFs and those after the tree are release 2.4's byte for byte. The
route stage's hold repair now sees hold at SS against a change at the edge.
In the base it placed the same cells at the same places under other names, so
every sign-off figure is release 2.4's. In the derivative it put an HB4 delay
cell on each ``READING`` path and left out two other hold cells (1,376).

.. list-table:: What release 2.5 changed (run 038; release 2.4 from run 034)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``uop_cache``
     - ``uop_cache_short``
     - Limit
   * - sensor ``READING`` setup, SS and FF
     - +510.0 and +578.2 ps (+510.0 and +840.7 ps with 0 ps at FF)
     - +492.2 and +573.7 ps (+500.1 and +839.7 ps)
     - slack >= 0
   * - sensor ``READING`` hold, SS and FF
     - +46.3 and +15.5 ps (+283.8 ps at SS with 250 ps)
     - +56.0 and +20.2 ps (+277.4 and +10.9 ps)
     - slack >= 0
   * - worst hold, FF
     - +3.1 ps
     - +5.0 ps (+5.6 ps)
     - slack >= 0
   * - sensor ``CTRL`` setup at SS
     - +533.3 ps
     - +555.5 ps (+555.3 ps)
     - 150 ps setup
   * - hold cells
     - 1,339
     - 1,376 (1,378)
     - at most 1,472 in the derivative
   * - block power at TT
     - 69.48 mW
     - 69.77 mW
     - at most 71.57 mW in the derivative
   * - sign-off verdict, runs 038 and 039
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Every other figure of release 2.4's table below came out the same in run
038, and so did the derivative's bounds against the base: 796 clock buffers
(the same tree), a flow-to-sign-off hold difference of 7.2 ps, and the late
groups' spares. The release 2.4 figures in brackets are run 036's, which
rebuilt release 2.4 on this machine and gave run 034's figures again.

Closed in this release: the sensor's ``READING`` timed at every corner for
setup against 250 ps and for hold against a change at the edge, at both
levels; the hand-off constraints with each derate once. Still open: the base's
hold cells, hold margin and idle ratio (``signoff/pending``) and release 2.4's
open points below.

Release 2.4
===========

Release 2.4 keeps release 2.3's block, ``uop_cache``, and adds
``uop_cache_short``: the same module, RTL, bench, constraints, pin order and
limits, laid out again for a second die's shorter slot in a 1.25:1 outline of
199.530 x 248.940 um, no larger than the base's 176.472 x 281.880 um. The same
scripts build both levels, and ``make LEVEL=uop_cache_short`` picks the
derivative, whose own settings are in ``flow/uop_cache_short.tcl``
(``doc/spec.rst``, section Short outline). The chip instantiates module
``uop_cache`` from either set of views (``doc/integration.rst``, section
Release 2.4: the short outline).

The figures come from run 034 (``runs/033-release-2.4.rst``), a whole ``make
signoff SIGNOFF_FLAGS=--record`` of both levels, ``make views``, ``make -k
check-views`` and every other project check and selftest of both levels on a
clean checkout of ``2be3d6e``. The base's DEF in run 034 is run 031's byte for
byte, so its figures are release 2.3's. Run 035 repeated ``make signoff``,
``make views`` and ``make -k check-views`` on a clean checkout of
``4b371eb``, the commit with the record that run 034 wrote: SIGNOFF PASS at both levels with the
record compared, every step exited 0, and both DEFs are run 034's byte for
byte. Figures that rest on the SRAMs' typical-only views are estimates.

=======================================  ===================  ==========================  ==========================
Target                                   Limit                ``uop_cache`` (run 034)     ``uop_cache_short`` (run 034)
=======================================  ===================  ==========================  ==========================
Setup, func and shift, SS/TT/FF          slack >= 0           +32.3 ps (func, SS)         +21.9 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +3.1 ps (FF)                +5.6 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +533.3 ps (SS),             +555.3 ps (SS),
                                         hold                 +7.4 ps (FF)                +18.9 ps (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +510.0 ps (SS), +15.5 (FF)  +500.1 ps (SS), +10.9 (FF)
Sensor supply separate in LVS            separate net         passes                      passes
SLVT share of cells                      at most 35%          4.7%                        5.8%
Standard-cell idle power / full load     at most 15%          5.7% (TT), 7.9% (SS)        6.4% (TT), 9.2% (SS)
Static drop ``VDD``, ``VSS``,            at most 2% each      1.23, 1.38, 0.10%           1.54, 1.45, 0.10%
``VDD_SENSOR``
Hit latency                              at most 7 cycles     7 cycles                    7 cycles
Lines per 1,000 cycles on hits           1000                 1000                        1000
Hit throughput                           8.533 G ops/s        8.533 G ops/s               8.533 G ops/s
Die area                                 at most 49,744 um2   49,744 um2 (1.60:1)         49,671 um2 (1.2476:1)
Cells (synthesis, planned 50,000)        at most 150,000      47,773 (58,952 placed)      47,773 (60,033 placed)
Router violations, DRC, LVS              none                 0, 0, 0                     0, 0, 0
Sign-off verdict                         SIGNOFF PASS         SIGNOFF PASS                SIGNOFF PASS
=======================================  ===================  ==========================  ==========================

The sensor rows are the worst paths of those classes from ``make
path-report`` in run 034. The project's own checks (scan shift through every
chain, the four-state reset simulation, the idle ratio, port register skew
through the sign-off command, utilization, keep-out, spares) passed on both
levels in run 034. The constraints set no limit on clock-path slew, so no
check of the project's own measures it, and the sign-off command's slew check
covers every pin against the Liberty limits.

.. list-table:: The derivative's own targets, against the base (run 034)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``uop_cache``
     - ``uop_cache_short``
     - Target
   * - clock buffers
     - 848
     - 796
     - at most 932 (10% over)
   * - mean ``core_clk`` insertion at SS
     - 414.0 ps
     - 427.9 ps
     - at most 434.0 ps (20 ps later)
   * - hold cells
     - 1,339
     - 1,378
     - at most 1,472 (10% over)
   * - block power at TT
     - 69.48 mW
     - 69.77 mW
     - at most 71.57 mW (3% over)
   * - flow-to-sign-off hold difference at FF (``make hold-compare``)
     - 8.3 ps
     - 7.2 ps
     - half the 9 ps margin (open, below)
   * - sensor to the op-slot banks' centroid
     - 23.22 um
     - 23.22 um
     - at most 30 um
   * - late groups' middle register to a spare
     - 0.4 to 6.7 um
     - 0.7 to 6.1 um
     - at most 10 um

The bounds against the base were set from run 031's figures, which run 034
gave again for the base on the same DEF (``make clock-report``, ``make
hold-compare``, ``make spare-report`` and the sign-off power of run 034).

Closed in this release: the derivative level, signed off at every exit
criterion and within every bound against the base, with its hand-off views
read back at every corner in both modes; the scripts' second outline through
per-level settings, with the base rebuilt to run 031's DEF; the floorplan
stage's stop on a larger die or a ratio off 1.25, and the floorplan check on
both levels, seen to fail on an outline one site too wide; the derivative's
pin file from a generator that CI holds it to; the late spare groups kept out
of the bank channels by regions; the F1 offset's written reason on each level
with its own figures; the record without the retired ECO levels.

The tree: on five trial placements of the derivative the tree builder gave
767 to 1,260 clock buffers, 767 to 1,102 with the base's settings alone, and
which placements gave small leaves followed no setting that was found (``runs/033-release-2.4.rst``, sections
Cause and fix and Trials). The release settings (a 50 ps leaf aim, a 50 um
leaf span and the F1 registers 95 ps early) meet the bounds on the release
placement as measured in run 034, so a later change to either placement
needs a new clock report.

Still open at release 2.4, each in ``signoff/pending`` with its figure and
cause (the base's rows, kept from release 2.3):

- 1,339 hold cells against release 2.0's 1,102 in the base (run 034).
- Sign-off reads hold up to 8.3 ps worse than the flow in the base and 7.2 ps
  in the derivative (run 034), more than half the 9 ps margin. No end fails.
- The base's idle ratio is 0.2 points above release 2.2's.
- The derivative's fill bus has 248 delay cells and its F1 enables keep
  21.9 ps of setup at SS (run 034); neither has a target.
- No trial fix was timed on either level's spares, and scan patterns must be
  generated from each level's own netlist.

Release 2.3
===========

Release 2.3 is the block's next base layout and a drop-in for release 2.2.
Release 2.2's saturating counters are now in the RTL and the bench, so
synthesis builds them and the metal-fix level is gone. The clock tree is
built with release 2.0's leaves set on purpose and strong buffers above
them, and the spare clusters stand beside the late control groups
(``doc/spec.rst``, sections Clock tree and Spare cells). Function, limits,
pins, pin order, abstract, outline and macro places are release 2.2's.

The figures come from run 031 (``runs/030-release-2.3.rst``), a whole ``make
signoff SIGNOFF_FLAGS=--record``, ``make views``, ``make -k check-views`` and
every other project check and selftest on a clean checkout of ``6f59c4c``.
Run 032 repeated ``make signoff``, ``make views`` and ``make -k
check-views`` on a clean checkout of ``39392d8``: SIGNOFF PASS with the
record compared, every step exited 0, and the DEF is run 031's byte for
byte. The later commits change documents only. Figures that rest on the SRAMs'
typical-only views are estimates.

=======================================  ===================  ===============================
Target                                   Limit                Result (run 031)
=======================================  ===================  ===============================
Setup, func and shift, SS/TT/FF          slack >= 0           +32.3 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +3.1 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +533.3 ps setup (SS),
                                         hold                 +7.4 ps hold (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +510.0 ps (SS), +15.5 ps (FF)
Sensor supply separate in LVS            separate net         ``VDD_SENSOR`` passes LVS
SLVT share of cells                      at most 35%          4.7%
Standard-cell idle power / full load     at most 15%          5.7% (TT), 7.9% (SS)
Static drop, ``VDD``                     at most 2%           1.23%
Static drop, ``VSS``                     at most 2%           1.38%
Static drop, ``VDD_SENSOR``              at most 2%           0.10%
Hit latency                              at most 7 cycles     7 cycles
Lines per 1,000 cycles on hits           1000                 1000
Hit throughput                           8.533 G ops/s        8.533 G ops/s
Die area (frozen outline)                at most 49,744 um2   49,744 um2 (176.472 x 281.880)
Cells (synthesis, planned 50,000)        at most 150,000      47,773 (58,952 placed, 580 spares)
Router violations, DRC, LVS              none                 0, 0, 0
Sign-off verdict                         SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===============================

The sensor rows are the worst paths of those classes from ``make
path-report`` (``runs/031/worst_paths.txt``).

.. list-table:: Release 2.3's own targets, against release 2.2 (run 028)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.2
     - Release 2.3 (run 031)
     - Target
   * - clock buffers
     - 1,197
     - 848
     - at most 848
   * - mean ``core_clk`` insertion at SS
     - 462.3 ps
     - 414.0 ps
     - at most 437.3 ps
   * - hold cells, on the fill bus
     - 1,459, 121
     - 1,339, 0
     - at most 1,102, 121
   * - hold margin against the flow-to-sign-off difference
     - 9 against 5.2 ps
     - 9 against 8.3 ps
     - at least twice
   * - setup at SS, worst class
     - +35.4 ps
     - +32.3 ps, the F1 enable
     - at least 0
   * - block power at TT
     - 69.88 mW
     - 69.48 mW
     - not above
   * - idle ratio TT / SS
     - 5.5 / 7.6%
     - 5.7 / 7.9%
     - not above
   * - placed cells, standard-cell area
     - 59,360, 9,292 um2
     - 58,952, 9,261 um2
     - -
   * - late groups' middle register to a spare
     - 0.4 to 7.4 um
     - 0.4 to 6.7 um
     - at most 10 um

Closed in this release: the fold of release 2.2's fix, with the saturation
test's selftest kept (``make bench-saturate-selftest``); the tree's growth
traced to the builder's leaf slew aim and the F1 lead, and the tree back to
848 buffers with less insertion than release 2.0; the fill bus without delay
cells; the late spare clusters with the floorplan check holding them; the
sensor keep-out checked on the routed wires (``make check-keepout``); and
the models' ``op_ready`` hold, closed at the third attempt, so ``make -k
check-views`` passes at every corner.

Still open at release 2.3, each in ``signoff/pending`` with its figure and cause:

- 1,339 hold cells against 1,102. The F1 to F2 copies carry the fill bus's
  lead, and the rest follow a few ps of skew that the tree builder does not
  place that closely.
- Sign-off reads hold up to 8.3 ps worse than the flow on the F1 to F2
  copies, more than half the 9 ps margin. No end fails, with +3.1 ps at FF.
- The idle ratio is 0.2 points higher at TT, with release 2.2's idle power
  and a lower workload power.
- No trial fix was timed on the new spare clusters, and scan patterns must be
  generated from the new netlist.

Release 2.2
===========

Release 2.2 is release 2.1's layout with one change in the metal layers alone:
each of the four 8-bit STATUS counters stops at 255 instead of wrapping, so that
a driver polling STATUS can tell a large count from a wrapped one
(Micro-op cache interface). It was made as a block takes a fix after its base masks
are made. Release 2.1's RTL, bench, constraints and layout scripts were kept,
and ``make`` built both levels: release 2.1 from the RTL and the ECO level
``uop_cache_eco2`` on release 2.1's routed database. The RTL and bench changes
were patches in ``eco/`` that make applied to a copy, and ``eco/eco2_layout.tcl``
connected 75 free spare cells by query and routed again only the nets that they
touched. A saturated counter is held through its scan flops' own input
multiplexer, because its sums arrive too late for a spare gate in front of the
``D`` pins (below). The ``eco2-*`` make targets named in this section are
those of commit ``9ba882c``, the last to hold the ECO level.

The figures come from run 028 (``runs/028-release-2.2.rst``), a whole ``make
signoff SIGNOFF_FLAGS=--record`` of both levels, ``make views`` and the
project's other checks on a clean checkout of commit ``8ed7fde``. The later
commits add documents, run records, the renewed sign-off record, ``make
eco2-masks`` with V0 among the held layers, the fix of the make rule that
reads the number of connected spares, and an unused list taken out of the
layout stage, which then gave run 028's DEF byte for byte. None of them changes
a built file.
Run 029 repeated ``make signoff`` without ``--record`` on a clean
checkout of ``d972871``: SIGNOFF PASS at both levels with the record compared,
the same DEFs, every project check passed, and the target exited 0. Figures that rest on the SRAMs' typical-only views are
estimates.

Both levels gave SIGNOFF PASS. The table holds release 2.2, the ECO level, and
the next one what the fix changed against release 2.1 (run 025).

=======================================  ===================  ===============================
Target                                     Limit                Result
=======================================  ===================  ===============================
Setup, func and shift, SS/TT/FF          slack >= 0           +35.4 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +5.0 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +549.8 ps setup (SS),
                                         hold                 +14.9 ps hold (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +491.3 ps (SS), +13.0 ps (FF)
Sensor supply separate in LVS            separate net         ``VDD_SENSOR`` passes LVS
SLVT share of cells                      at most 35%          3.8%
Standard-cell idle power / full load     at most 15%          5.5% (TT), 7.6% (SS)
Static drop, ``VDD``                     at most 2%           1.17%
Static drop, ``VSS``                     at most 2%           1.21%
Static drop, ``VDD_SENSOR``              at most 2%           0.10%
Hit latency                              at most 7 cycles     7 cycles
Lines per 1,000 cycles on hits           1000                 1000
Hit throughput                           8.533 G ops/s        8.533 G ops/s
Die area (frozen outline)                at most 49,744 um2   49,744 um2 (176.472 x 281.880)
Cells (synthesis, planned 50,000)        at most 150,000      47,773 (59,360 placed, 580 spares)
Cells added, removed, moved, resized     0 each               0, 0, 0, 0
Nets routed again                        at most 175          155
Router violations, DRC, LVS              none                 0, 0, 0
Sign-off verdict, both levels            SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===============================

The sensor rows are the worst paths of those classes from ``make
eco2-path-report`` on the sign-off run (``runs/028/worst_paths_eco2.txt``).

.. list-table:: Release 2.2's targets, against release 2.1 (run 025)
   :header-rows: 1
   :widths: 30 24 46

   * - Figure
     - Release 2.1
     - Release 2.2 (run 028)
   * - SIGNOFF PASS and the project's checks
     - one level
     - SIGNOFF PASS at both levels from one ``make signoff
       SIGNOFF_FLAGS=--record`` on a clean checkout, and every project check
       (the ECO level's after a fix of its make rule, below)
   * - STATUS counters
     - wrap
     - saturate at 255 (253 + 2 and 254 + 2 give 255)
   * - bench
     - 16 of 16 at 0.9375 ns, 12 of 12 at 1.041667 ns
     - the same on both levels, the saturation test included, and it fails
       on each counter wrapping again
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0; 75 spares connected in 7 clusters, 447 left
   * - masks changed
     - -
     - 13: M1 to M7 and V1 to V6; V0, V7 to V9, M8 and M9 unchanged
   * - nets routed again
     - -
     - 155 (144 by the plan, 11 neighbours), ceiling 175
   * - setup / hold, worst
     - +31.9 ps at SS / +5.1 ps at FF
     - +35.4 ps / +5.0 ps (TT +144.6, FF +199.9, shift SS +467.4)
   * - worst path through the fix
     - -
     - +37.0 ps at SS into ``drop_duplicate[0]/D``; the counters' other
       ``D`` pins as before, their selects +125.2 ps (+82.4 ps hold at FF)
   * - abstract, pin order, SDC
     - -
     - release 2.1's abstract and pin order byte for byte; the SDC differs
       only in the register named as the mean clock arrival
   * - ``make -k check-views``
     - fails at SS and TT on the ``op_ready`` hold
     - the same on both levels (374.3 and 283.5 ps against 366.7 and 278.5);
       the functional models are within 1.43 ps of release 2.1's
   * - idle TT / SS; block power; drop
     - 5.5 / 7.6%; 69.87 mW; 1.17 / 1.21 / 0.10%
     - 5.5 / 7.6%; 69.88 mW; the same
   * - spares' reach after the fix
     - 6.4 to 29.7 um
     - 48.6 to 87.0 um from the control groups (reported, not held)


Closed in this release:

- The saturating counters, specified first in the specification and the
  interface document with the rows for a read in the saturating cycle and for
  resets, and reviewed on the plan of the fix (``doc/design_review.rst``, rows
  54 to 63).
- The patched bench tests the rule with port traffic, including the double
  step at 253 and 254, a read in the saturating cycle and a reset at 255, and
  fails on RTL in which any one counter wraps (``make eco2-bench-selftest``).
- The layout stage, its sign-off configuration with the held base layers,
  clock tree and power layers and the ceilings from the plan, and the project's
  checks on the ECO layout: scan chains unchanged in order, length and
  inversions, floorplan and spares with ``SPARES_USED``.
- Both levels in ``make signoff``, ``make views``, ``make check-views`` and
  CI.
- A second attempt at the models' ``op_ready`` hold, on the view step's
  inputs, placed its cause in the model writer's table (below).

Still open or weak:

- ``make signoff`` of run 028 exited 2: the ECO level's floorplan check ran
  with ``SPARES_USED=2`` from a make rule that read the number wrongly, so the
  ECO level's other project checks did not start. The rule is fixed
  (``0ee798f``), ``make eco2-checks`` then passed on the run's build, and
  run 029 ran the whole target to the end with exit 0.
- ``make -k check-views`` fails at SS and TT on the hold at ``op_ready``, which
  the models give 7.6 and 5.0 ps above the block's own, on the safe side. The
  second attempt found the excess inside the model writer's table for the skid
  registers whose logic ends in an AO332, which no input of the view step moves.
  It stands in ``signoff/pending``.
- 13 masks change, because nets that the fix must route again whole already ran
  on M6 and M7, and the router cannot keep part of a net.
- The fix used 75 spares around the line queue, and the spares that are left
  lie 49 to 87 um from the control groups, so a second fix there would have to
  come from far clusters. The worst slew, 304 ps against 320 ps, is on a scan
  input gate 66 um away.
- A scan pattern set must be graded again: the chains shift as in release 2.1,
  but a capture with a counter at 255 now holds the count.
- The bench runs the saturation test inside ``test=dedup``, because sign-off
  takes twelve runs at most, and ``test=ring_flush`` now resets the core at
  each DISABLE round.
- Unchanged from release 2.1: the F1 enable and fill-bus hold trade, the hold
  margin at 1.7 times the measured difference, the lookup's reach, and the
  older points in the release notes.

``signoff/pending`` holds the ``op_ready`` item above, and ``tb/pending`` is
not used.

The fix
-------

Release 2.2 made the four STATUS counters saturate (``doc/spec.rst``, section
Status counters) as a metal-only change on release 2.1's routed layout. Every
cell kept its master and its place, fill included, and the change only
connected free spare cells. The RTL and bench changes were kept as patches
(``eco/rtl.patch`` and ``eco/bench.patch``) beside release 2.1's sources, and
a scripted stage (``eco/eco2_layout.tcl``) made the layout change on release
2.1's finished database, as the sign-off level ``uop_cache_eco2``. Release 2.3
folded both patches into ``rtl/`` and ``tb/`` and retired that level, so these
files are found at commit ``9ba882c``. The saturation is now built by synthesis
as ordinary logic, and what follows describes release 2.2's layout only.

The netlist as found
~~~~~~~~~~~~~~~~~~~~

Each counter bit is a scan flop (``SDFHx1``) with only a ``QN`` output, so the
count is read inverted. Synthesis folded the synchronous core reset and the
increment enable into each bit's ``D`` logic, and timing repair then spread the
drop events over several nets that the three drop counters share. The
saturating enable of the worked example in section Spare cells therefore has no
single net to gate here. The drop counters' sums also arrive late, from the
packer's close logic, with 69.8 to 107.7 ps of setup at SS in release 2.1 (run
025), and those of ``installed`` with 192 ps or more.

A gate in front of each ``D`` pin was tried first. A spare ``ao21`` beside the
register cost 55 to 65 ps at SS, because the spares are small RVT cells, and
only cluster ``spare_c01`` lies within 10 um of the drop counters. Most drop
bits then missed setup, by up to 190 ps (run 027).

Holding the count in the scan multiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix holds a saturated counter through the scan flop's own input
multiplexer, which loads ``SI`` where ``SE`` is 1 and ``D`` otherwise. For each
counter:

* A term ``full`` is 1 where the count is 255 and the core reset is not
  asserted. Two ``nor3`` and a ``nor2`` read the eight ``QN`` bits, a ``nand3``
  joins them, and a ``nor2`` with the reset gives the term.
* The ``SE`` pins of the counter's registers leave the scan-enable tree for a
  select, the OR of ``full`` and ``scan_en``.
* Each register's ``SI`` pin gets a gate that passes the chain in shift mode and
  gives 1 in functional mode where ``full`` is 1. Where the chain comes from a
  count bit that the same term reads, an ``xor2`` of the chain and the inverted
  scan enable serves. In functional mode it turns the chain, which is that
  bit's ``QN``, back into the bit, and the bit is 1 whenever the term is.
  Otherwise the
  gate is an ``ao21`` or ``ao22`` that ORs the chain with the inverted scan
  enable, or an inverter of the chain followed by a ``nand2`` or ``nand3`` with
  the scan enable.

In functional mode a counter's next state is thus 255 where ``full`` is 1 and
the sum otherwise. Its sums keep their own paths, and the select has more than
110 ps of setup. A scan input behind an OR is then constant, while one behind
an ``xor2`` follows its count bit, which is timed like any other path. The
``xor2`` serves only where the chain is a bit that the term reads, so never on
the duplicate counter's bit 0, which is 0 at 254. In shift mode the select is 1
and every gate passes its chain, so the chains keep their order, length and
inversions.

The duplicate counter can step by two, so from 254 its sum wraps to 0. Its term
is a count of 254 or more outside reset and holds bits 7 to 1 in the same way.
Bit 0 keeps its scan pins, and its ``D`` pin gets the one gate of the fix on a
late path, an ``ao21`` that ORs the sum's bit 0 with the term ANDed with the
inverted sum of one upper bit. From 254 and 255 an upper bit of the sum is 0
exactly when the sum wrapped. The stage takes the bit whose sum arrives first,
and where an inverter drives it, as for bit 4 in release 2.1, that inverter's
input is the inverted bit without a further gate.

.. list-table:: Next state of ``drop_duplicate`` near the top
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Count
     - Drops
     - Sum
     - Bits 7 to 1
     - Bit 0
     - Next
   * - 253
     - 2
     - 255
     - sum
     - sum
     - 255
   * - 254
     - 0
     - 254
     - held at 1
     - sum, 0
     - 254
   * - 254
     - 1
     - 255
     - held at 1
     - sum, 1
     - 255
   * - 254
     - 2
     - 0
     - held at 1
     - forced to 1
     - 255
   * - 255
     - 1 or 2
     - 0 or 1
     - held at 1
     - forced to 1, or sum 1
     - 255

Placement of the gates
~~~~~~~~~~~~~~~~~~~~~~

The stage takes the spares from ``make spare-report``'s table of release 2.1
and checks each again in the database: every input on a tie net of its cluster
and the output open. Each connected spare leaves its tie net on every input.
The gates are taken in this order:

1. the ``ao21`` of the duplicate counter's bit 0, next to its register;
2. each counter's term, in the nearest cluster that holds the five cells, the
   drop counters first;
3. each counter's select, beside its term;
4. the scan input gates. Where a chain comes from a count bit, that bit already
   runs to its counter's term, so the gate goes to the term's cluster or the one
   nearest to it, and the bit's new wire has a single end. A count bit's
   ``QN`` is a small driver, and in a trial with two long branches on one bit
   its edges reached 400 ps at SS, over the library's 320 ps limit. The gates
   whose count bit runs to the farthest term are placed first.

The reset and the scan enable come from the nearest net of their buffer trees
with the polarity needed, and each cluster with scan input gates has its own
inverter of the scan enable. The stage then routes again every net on a pin of
a connected spare and every tie net that the spares left, checks setup and hold
at the counters' ``D`` and ``SE`` pins and the slew and capacitance limits on
extracted wires, and stops on a miss.

In release 2.2 the stage connected 75 spares in seven clusters (run 028):

.. list-table:: Spares connected
   :header-rows: 1
   :widths: 16 10 74

   * - Cluster
     - Cells
     - Use
   * - ``spare_c01``
     - 14
     - term and select of ``drop_full``, the ``ao21`` of ``drop_duplicate``
       bit 0, four scan input gates
   * - ``spare_c04``
     - 14
     - term and select of ``drop_duplicate``, five scan input gates
   * - ``spare_c02``
     - 14
     - term and select of ``drop_overflow``, five scan input gates
   * - ``spare_c03``
     - 14
     - term and select of ``installed``, five scan input gates
   * - ``spare_c13``
     - 13
     - eight scan input gates
   * - ``spare_c07``
     - 4
     - three scan input gates
   * - ``spare_c11``
     - 2
     - one scan input gate

The scan input gates are 14 ``ao21`` or ``ao22``, 5 ``xor2`` and 12 pairs of an
inverter and a NAND, and each of the seven clusters has an inverter of the
scan enable. No spare flop, ``buf`` or ``oa21`` is used.

What it changes
~~~~~~~~~~~~~~~

The fix cuts 31 ``SE`` pins from five scan-enable leaf nets, 31 ``SI`` pins from
their chain nets and one ``D`` pin. The changed nets are routed on the signal
layers M2 to M7, with vias down to the cells' pins on M1. Some nets that must
be routed again whole, such as the
scan-enable leaf nets that lose the counters' pins, already ran on M6 and M7,
so those layers change as well. M8, M9 and the vias above M7 carry only the
power grid and are untouched. The sign-off command's ``frozen`` check holds the
ports, pins, pin order, outline, placement, base layers, clock tree and those
upper layers, with no cell added, removed, moved or resized.

After the ECO the remaining spares lie farther from the line queue and the
lookup, because 75 of the central clusters' gates are used. The floorplan
check prints the reach of what is left (section Spare cells), and a second fix
in this area would have to come from clusters 60 to 100 um away.

Release 2.1
===========

Release 2.1 is the base level of release 2.2, whose RTL, bench, constraints and
layout scripts are release 2.1's, so ``make finish`` still builds it. Its build
commit is ``66ba8ed`` and its release commit ``65823bf``.

Release 2.1 has release 2.0's RTL, bench, constraints, function, register
map, pins, pin order, abstract, outline and macro and sensor places, and the
same limits. It adds 580 spare cells in 29 clusters of 20 (inverters, a
buffer, NAND, NOR, AND-OR, OR-AND, XOR and two scan flops, with two tie cells
each), placed by query next to the control logic where fixes land and kept
out of the sensor halo, the bank channels and the port register strips
(``doc/spec.rst``, section Spare cells). The line queue's control registers
were moved out of pair A's bank channel, so that a cluster stands beside
them. The hand-off also has a scan shift timing model at every corner.

The figures come from run 025 (``runs/025-release-2.1.rst``), a whole ``make
signoff SIGNOFF_FLAGS=--record``, ``make views`` and the project's other
checks on a clean checkout of commit ``66ba8ed``. The later commits add
documents, run records, a selftest and comments, and change no built file
but the comments of ``flow/settings.tcl``. The same run without ``--record``
on a clean checkout of ``86193a8`` gave the same verdict and the same DEF with
the record check comparing every figure (run 026). Figures that rest on the
SRAMs' typical-only views are estimates.

=======================================  ===================  ===============================
Target                                   Limit                Result
=======================================  ===================  ===============================
Setup, func and shift, SS/TT/FF          slack >= 0           +31.9 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +5.1 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +550.1 ps setup (SS),
                                         hold                 +13.5 ps hold (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +490.8 ps (SS), +13.3 ps (FF)
Sensor supply separate in LVS            separate net         ``VDD_SENSOR`` passes LVS
SLVT share of cells                      at most 35%          3.8%
Standard-cell idle power / full load     at most 15%          5.5% (TT), 7.6% (SS)
Static drop, ``VDD``                     at most 2%           1.17%
Static drop, ``VSS``                     at most 2%           1.21%
Static drop, ``VDD_SENSOR``              at most 2%           0.10%
Hit latency                              at most 7 cycles     7 cycles
Lines per 1,000 cycles on hits           1000                 1000
Hit throughput                           8.533 G ops/s        8.533 G ops/s
Die area (frozen outline)                at most 49,744 um2   49,744 um2 (176.472 x 281.880)
Cells (synthesis, planned 50,000)        at most 150,000      47,865 (59,360 placed, 580 spares)
Router violations, DRC, LVS              none                 0, 0, 0
Sign-off verdict                         SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===============================

The sensor rows are the worst paths of those classes from ``make path-report``
on the sign-off run (``runs/025/worst_paths.txt``).

.. list-table:: Release 2.1's targets, against release 2.0 (run 021)
   :header-rows: 1
   :widths: 30 24 46

   * - Figure
     - Release 2.0
     - Release 2.1 (run 025)
   * - SIGNOFF PASS and the project's checks
     - yes
     - SIGNOFF PASS and every check of ``make signoff``, from one ``make
       signoff SIGNOFF_FLAGS=--record`` on a clean checkout
   * - setup, worst of each mode and corner
     - +37.4 ps at SS
     - +31.9 ps at SS (TT +144.9, FF +199.0, shift SS +467.7), at the F1
       gate enables; every class is in ``runs/025/worst_paths.txt``
   * - hold, worst of each mode and corner
     - +5.9 ps at FF
     - +5.1 ps at FF (SS +20.8, TT +15.0, shift FF +5.1); the fill bus
       +7.4 ps at FF with 121 delay cells (10.8 ps, none)
   * - bench
     - 16 of 16 at 0.9375 ns, 12 of 12 at 1.041667 ns
     - the same, unchanged bench
   * - spares
     - none
     - 29 clusters of 20, 580 cells (522 usable and 58 tie cells), the mix,
       keep-outs and reach as specified, every spare tied, open and on no
       chain (``make check-floorplan``, ``make check-scan``)
   * - reach, control registers to a cluster
     - none
     - 6.4 to 29.7 um in the standard-cell area, 29.1 to 38.2 um in the bank
       channels, 30.5 um over the area (limits 30, 60 and 40 um)
   * - abstract pins and pin order
     - release 1.3's
     - release 2.0's, byte for byte (``cmp``), read back by ``make
       check-views``
   * - ``make -k check-views``, shift models included
     - passes, no shift model
     - fails at SS and TT on one figure each: the models ask 7.7 and 5.0 ps
       more hold at ``op_ready`` than the block (open, below); passes at FF
       within 3.93 ps
   * - idle ratio TT / SS; with DISABLE holding a line
     - 5.5 / 7.5%; 7.3 / 9.3%
     - 5.5 / 7.6%; 7.5 / 9.6%
   * - static drop ``VDD`` / ``VSS`` / ``VDD_SENSOR``, SRAMs at 2.23 mW
     - 1.17 / 1.34 / 0.10%
     - 1.17 / 1.21 / 0.10%
   * - placed cells with and without spares, area
     - 57,849, 9,124 um2
     - 59,360 and 58,780, 9,292 um2 (75.3 um2 of spares)
   * - hold cells
     - 1,102
     - 1,459 (+32%: 121 on the fill bus and 272 more between branches on a
       longer clock tree)
   * - clock buffers
     - 848
     - 1,197 (+41%: the tree builder made smaller leaf clusters on the new
       placement, see ``runs/025-release-2.1.rst``)
   * - standard-cell power on the workload at TT, leakage, block power
     - 20.66 mW, 47.7 uW, 69.15 mW
     - 21.68 mW, 50.5 uW, 69.87 mW; the spares leak 66 nW
   * - SLVT, and LVT and SLVT together
     - 3.8%, 10.2%
     - 3.8%, 11.3%

Closed in this release:

- Spare cells, placed by a scripted step in the placement stage from the
  floorplan by query, kept from repair, resizing, the clock tree, fillers and
  the chains, and listed by ``make spare-report`` for an ECO.
- The scan and floorplan checks know the spares: a free spare flop must be
  on no chain, a connected one on a chain, and the floorplan check holds the
  spares to their count, mix, ties, keep-outs and reach. Each fails on a bad
  input in ``make check-selftest``.
- A review of the plan on a trial layout worked each example fix from the
  nearest cluster. Its high finding, a fix on the line queue's control that
  failed setup by up to 103 ps, led to the line queue region
  (``doc/design_review.rst``, rows 44 to 53).
- Scan shift timing models at every corner, with ``scan_en`` timed on both
  clocks, read back by ``make check-views`` (``doc/integration.rst``).
- The scan chains are those of release 2.0, flop for flop.
- No ECO stage was needed: the routed layout signs off as built.

Still open or weak:

- ``make -k check-views`` fails at SS and TT on the hold at ``op_ready``,
  which the models give 7.7 and 5.0 ps above the block's own, on the safe
  side. A skid register sets this hold on this layout, as in releases 1.0 and
  1.1, and the cause lies in the model writer's table for the pin. It stands
  in ``signoff/pending``, so release 2.1 is signed off by the sign-off
  command but not every one of its targets is met.
- The F1 enable setup and the fill bus's hold pull against each other and
  move by 20 to 40 ps between layouts. This layout has 31.9 ps of setup and
  121 delay cells on the fill bus.
- The hold margin of 9 ps is 1.7 times the difference that ``make
  hold-compare`` measured on this layout (5.2 ps at most, 3.8 ps at 99%),
  under the twice that set it.
- The example fixes were timed on a trial layout with placement estimates.
  No ECO has been routed on the release layout.
- The lookup's reach is 29.7 um against the floorplan check's 30 um limit.
- Unchanged from release 2.0: the bench at 1.041667 ns and the checks inside
  the design run on the RTL only; the line queue's install rate, the SRAM
  estimates and the empty SRAM and sensor cells (below).

``signoff/pending`` holds the ``op_ready`` item above, and ``tb/pending`` is
not used.

Release 2.0
===========

Release 2.0 builds from its build commit ``48761eb`` (release commit
``316322b``), since ``make finish`` now builds a later release's.

Release 2.0 is the 1.0667 GHz speed grade (``core_clk`` at 937.5 ps) and a
drop-in for release 1.3: the same function, register map, ports, pins, pin
order, abstract, outline and macro and sensor places. The limits are those of
release 1.3 with the new period, 2.23 mW per SRAM for the drop analysis and a
goal of 8.533 G ops/s. The gates of the port registers that take an enable from
a port were split at the clock tree stage, and the F1 gate opens on
``fill_valid`` alone, so that the fill bus's enable fits the shorter cycle
(``doc/spec.rst``, section Speed grade 2.0). The bench is release 1.3's,
unchanged, and passes at 0.9375 ns in sign-off and at 1.041667 ns in ``make
bench-960``.

Its figures come from run 021 (``runs/020-release-2.0.rst``), a whole
``make signoff SIGNOFF_FLAGS=--record`` and ``make views`` on a clean checkout
of commit ``48761eb``. The later commits add documents and run records and
change no built file. The same run on a clean checkout of ``b1f6ca2``, after
the release commit, gave the same verdict and layout with the record check
comparing every figure (run 022). Figures that rest on the SRAMs' typical-only views are
estimates.

=======================================  ===================  ===============================
Target                                   Limit                Result
=======================================  ===================  ===============================
Setup, func and shift, SS/TT/FF          slack >= 0           +37.4 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +5.9 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +486.3 ps setup (SS),
                                         hold                 +16.9 ps hold (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +462.6 ps (SS), +19.3 ps (FF)
Sensor supply separate in LVS            separate net         ``VDD_SENSOR`` passes LVS
SLVT share of cells                      at most 35%          3.8%
Standard-cell idle power / full load     at most 15%          5.5% (TT), 7.5% (SS)
Static drop, ``VDD``                     at most 2%           1.17%
Static drop, ``VSS``                     at most 2%           1.34%
Static drop, ``VDD_SENSOR``              at most 2%           0.10%
Hit latency                              at most 7 cycles     7 cycles
Lines per 1,000 cycles on hits           1000                 1000
Hit throughput                           8.533 G ops/s        8.533 G ops/s
Die area (frozen outline)                at most 49,744 um2   49,744 um2 (176.472 x 281.880)
Cells (synthesis, planned 50,000)        at most 150,000      47,865 (57,849 placed)
Router violations, DRC, LVS              none                 0, 0, 0
Sign-off verdict                         SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===============================

The sensor rows are the worst paths of those classes from ``make path-report``
on the sign-off run (``runs/020/worst_paths.txt``).

.. list-table:: Release 2.0's targets, against release 1.3 (run 016)
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Release 1.3, 1,041.7 ps
     - Release 2.0, 937.5 ps (run 021)
   * - SIGNOFF PASS and the project's checks
     - yes
     - yes, from one ``make signoff SIGNOFF_FLAGS=--record`` on a clean
       checkout
   * - setup, worst of each mode and corner
     - +50.8 ps at SS
     - +37.4 ps at SS (TT +147, FF +209, shift SS +456), at the F1 gate
       enables; every class is in ``runs/020/worst_paths.txt``
   * - hold, worst of each mode and corner
     - +7.1 ps at FF
     - +5.9 ps at FF (SS +22, TT +15, shift FF +6)
   * - bench
     - 16 of 16 at 1.041667 ns, 12 of 12 at 0.9375 ns
     - 16 of 16 at 0.9375 ns in sign-off, 12 of 12 at 1.041667 ns
       (``make bench-960``)
   * - hit latency, throughput
     - 7 cycles, 7.68 G ops/s
     - 7 cycles, 8.533 G ops/s
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, the same three survivors, each with its test
   * - idle ratio TT / SS, and with DISABLE holding a line
     - 4.6 / 6.6%, 6.4 / 8.4%
     - 5.5 / 7.5%, 7.3 / 9.3%
   * - static drop ``VDD`` / ``VSS`` / ``VDD_SENSOR``, SRAMs at 2 and 2.23 mW
     - 1.32 / 1.11 / 0.10%
     - 1.17 / 1.34 / 0.10%
   * - abstract pins and pin order
     - release 1.2's
     - release 1.3's, byte for byte, read back by ``make check-views``
   * - ``make -k check-views``
     - passes, worst +1.51 ps
     - passes at every corner, worst +1.34 ps
   * - placed standard cells, area
     - 58,094, 9,112 um2
     - 57,849, 9,124 um2
   * - hold cells, all / input ports / between branches
     - 1,176 / 39 / 1,112
     - 1,102 / 67 / 954
   * - clock buffers, clock gates
     - 727, 94
     - 848, 155: buffers +17%, for the 61 gate copies, each with a tree of
       its own
   * - standard-cell power on the workload at TT, block power
     - 18.27 mW, 61.87 mW
     - 20.66 mW (+13%: 11% from the clock, the rest from the larger clock
       tree and the faster cells), 69.15 mW with the SRAMs at 2.23 mW
   * - SLVT, and LVT and SLVT together
     - 2.9%, 8.1%
     - 3.8%, 10.2%: 1,173 more cells on faster Vt, 121 of them LVT clock
       buffers and the rest from repair at the shorter period

Closed in this release:

- The fill bus's gate enable, which the shorter cycle made fail by 23.1 ps
  (run 018), keeps 37.4 ps. Each gate of the F1 registers and of the output
  lanes is copied at the clock tree stage into copies of at most 48 registers
  at their centroid, and the F1 gate opens on ``fill_valid`` alone. No
  exception, budget or uncertainty was changed.
- The path report has classes for the packer's stages, its loop, the line
  queue, the PLRU update and every clock gate enable.
- The hold margin was measured again on this layout: sign-off reads at most
  4.4 ps worse than the flow, 2.4 ps at 99% (``make hold-compare``), so the
  9 ps margin stays.
- The specification has a section for the grade with the time and slack of
  every path class, and the reset and crossing figures at both periods.

Still open or weak:

- The fill bus meets hold at FF by the F1 registers' lead over the reference
  alone. In the release layout it needs no delay cell, with 10.8 ps of hold slack
  in sign-off, 1.8 ps over the repair margin. In three trial layouts some gate
  copies came later and 98 to 295 fill bus bits took delay cells.
- Splitting the output lane gates did not help ``op_ready`` (43.3 ps against
  52.1 ps unsplit in run 018). It stays because that layout was the best of
  the trials on the F1 enable and hold cells.
- The idle clock tree grew with the 14 F1 gate copies on the ungated trunk:
  idle clock buffer power 0.45 mW at TT against 0.22 mW in release 1.3.
- No ECO stage was needed: the routed layout signs off as built.
- The scan chains and netlist are new, so the chip's patterns must be made
  again, and the timing models changed (``doc/integration.rst``).
- The bench runs at 1.041667 ns on the RTL only, and the checks inside the
  design run on the RTL only.
- Unchanged points of release 1.3 and earlier: the line queue's install rate,
  the SRAM estimates, the empty SRAM and sensor cells, and no shift timing
  model (release 1.3 below).

Nothing stood in ``signoff/pending`` or ``tb/pending``.


Release 1.3
===========

Release 1.3 builds from its release commit ``3e40df1``, since ``make finish``
now builds a later release's. It has the function, register map, ports, pins,
pin order, abstract, outline, macro and sensor placement, clock gating and
limits of release 1.2, with CACHE_CTRL's DISABLE bit in the RTL and testbench
rather than as an ECO, so there is one level again, ``uop_cache``. The folded
RTL is synthesized and laid out again with release 1.2's flow, changed in
three places: the pins are placed from a frozen list
(``flow/uop_cache.pins``), the global placer takes them in, and hold is
repaired to 9 ps, a margin that ``make hold-compare`` sets. The testbench
passes at the next speed grade's core period of 0.9375 ns as well, checks the
core cycle of every CACHE_CTRL write, and each mutant that it does not catch
has a test of its own (``doc/spec.rst``, section Test plan).

Release 2.0 runs at that period. The bench at release 1.3's own period of
1.041667 ns is now ``make bench-960``. In this section ``make bench-fast`` and
``make bench-fast-selftest`` are release 1.3's targets for the bench at
0.9375 ns.

All figures in this section come from run 016
(``runs/016-release-1.3.rst``), a whole ``make signoff SIGNOFF_FLAGS=--record``
and ``make views`` on a clean checkout of commit ``8febaac``. The later
commits add documents, the run records, a read-back of the abstract's pins
against the frozen list and a fix to the floorplan check's scan trace, and
change no built file. The same run on a clean checkout of ``63414eb``, after
the release commit, gave the same verdict, layout and figures, with the record
check comparing them (run 017, in the same record). Run 015
(``runs/015-folded-rtl.rst``) signed off an earlier layout of the folded RTL,
which is not released because 752 of its pins had moved. Figures that rest on
the SRAMs' typical-only timing views are estimates.

=======================================  ===================  ===============================
Target                                   Limit                Result
=======================================  ===================  ===============================
Setup, func and shift, SS/TT/FF          slack >= 0           +50.8 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +7.1 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +652.9 ps setup (SS),
                                         hold                 +19.5 ps hold (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +594.5 ps (SS), +14.5 ps (FF)
Sensor supply separate in LVS            separate net         ``VDD_SENSOR`` passes LVS
SLVT share of cells                      at most 35%          2.9%
Standard-cell idle power / full load     at most 15%          4.6% (TT), 6.6% (SS)
Static drop, ``VDD``                     at most 2%           1.32%
Static drop, ``VSS``                     at most 2%           1.11%
Static drop, ``VDD_SENSOR``              at most 2%           0.10%
Hit latency                              at most 7 cycles     7 cycles
Lines per 1,000 cycles on hits           1000                 1000
Hit throughput                           7.679 G ops/s        7.68 G ops/s
Die area (frozen outline)                at most 49,744 um2   49,744 um2 (176.472 x 281.880)
Cells (synthesis, planned 50,000)        at most 150,000      47,943 (58,094 placed)
Router violations, DRC, LVS              none                 0, 0, 0
Sign-off verdict                         SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===============================

The sensor rows are the worst paths of those classes from ``make path-report``
on the sign-off run (``runs/016/worst_paths.txt``).

.. list-table:: Release 1.3's targets, against release 1.2's ECO level (run 013)
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Release 1.2
     - Release 1.3 (run 016)
   * - SIGNOFF PASS and the project's checks
     - both levels
     - ``uop_cache``, from one ``make signoff SIGNOFF_FLAGS=--record`` on a
       clean checkout
   * - bench runs at 0.9375 ns
     - ``ring_flush`` fails
     - 12 of 12 pass (``make bench-fast``, in CI and ``make signoff``)
   * - mutants caught
     - 28 of 30
     - 28 of 30 and 19 of 20, against bars of 26 and 14; fault 17 proved to
       change no output, faults 29 and 93 caught by checks inside the design
   * - setup, every mode and corner
     - +64.0 ps at SS
     - +50.8 ps at SS (TT +194.0, FF +274.9, shift SS +470.6)
   * - hold, every mode and corner
     - +8.1 ps at FF
     - +7.1 ps at FF (SS +24.3, TT +15.7)
   * - hold cells, all / input ports / between branches
     - 1,040 / 65 / 940
     - 1,176 / 39 / 1,112: all and between branches over the 10%, for the
       F1 to F2 copies (below)
   * - placed standard cells, area, workload power at TT
     - 55,195, 9,022 um2, 18.25 mW
     - 58,094, 9,112 um2, 18.27 mW (block 61.87 mW)
   * - idle ratio TT / SS, and with DISABLE holding a line
     - 4.7 / 6.8%, 6.4 / 8.6%
     - 4.6 / 6.6%, 6.4 / 8.4%
   * - abstract pins and pin order
     - release 1.1's
     - release 1.2's, byte for byte, and read back against the frozen list
   * - ``make -k check-views``
     - passes at every corner
     - passes at every corner, worst +1.51 ps; the ``op_ready`` hold
       difference of releases 1.0 and 1.1 did not come back

Closed in this release:

- DISABLE is in ``rtl/`` and ``tb/``. The ECO level's configuration, limits
  copy, patches, layout stage and make rules are gone, and the idle estimate
  with DISABLE holding a line is ``make check-idle-disabled``.
- Every bench run passes at 1.041667 ns and at 0.9375 ns. ``test=ring_flush``
  aims its writes from both clocks, so it meets every install context at
  either ratio, and the section Resets derives each reset length at both
  periods.
- The bench checks the cycle in which each CACHE_CTRL write is performed, so a
  DISABLE a cycle late or early fails five runs (``make
  bench-fast-selftest``).
- The three mutants that the bench did not catch have their tests: ``make
  check-plru-reset`` and ``make check-region-clocks`` look inside the design,
  and ``make prove-fault-17`` proves the third equal to the RTL. Each fails on
  its bad case.
- The hold margin comes from ``make hold-compare`` on this RTL's layouts:
  sign-off read at most 4.1 and 4.2 ps worse than the flow (runs 015, 016).
- The pins are frozen in the flow and read back against the frozen list.

Still open or weak, besides the points of the earlier releases below that
this release does not touch:

- 1,176 hold cells, 13% over release 1.2's. The F1 registers, built early on
  purpose, launch 52 ps before F2 at FF, and the F1 to F2 copies take 744 of
  the 797 sinks between branches. A hand-built trunk was not tried.
- The new placement made the tree longer (``core_clk`` mean 410.6 ps at SS,
  against 395.0), so most outputs leave later in the timing models, up to
  115 ps at ``fill_ready`` at SS (``doc/integration.rst``), and setup at SS
  fell from 64.0 to 50.8 ps at the F1 gate's enable.
- The static drop on ``VDD`` rose from 1.03 to 1.32%, at the clock buffer
  behind tag bank 0's gate.
- The scan chains are new, so the chip's test patterns must be made again.
- The bench runs at 0.9375 ns on the RTL only, and the checks inside the
  design run on the RTL only.
- The floorplan check's scan trace stopped at a CKINV cell in the release run
  and was fixed after it. The fixed check passed on the run's build.

Nothing stands in ``signoff/pending``.

Release 1.2
===========

Release 1.2 has the function, ports, pins, pin order, outline, macro and
sensor placement, clock gating and limits of release 1.1, and a layout with
four fifths fewer hold cells. The release level is laid out again from the
unchanged RTL, and ECO 1 is made again on it by its own stage. Two changes to
the flow carry the recovery (``doc/spec.rst``, section Clock tree):

- Hold is repaired once, on the extracted routes, to a 12 ps margin that a
  comparison with sign-off sets, with the port budgets' reference taken from
  the extracted routes as sign-off takes it. On the global routes the clock
  tree had read up to 30 ps late, and the first repair padded the fill bus by
  about 70 ps a bit where 25 ps served.
- The 661 F1 registers, which capture the fill bus, are built about 90 ps
  early at SS (45 ps at FF), so that the fill bus meets its ``-min 0`` hold
  budget without delay cells. Sign-off lists them as offset registers.

Its layouts build from its release commit ``d6de39b``, since ``make finish``
now builds a later release's, and release 1.3 folded the ECO level into the
RTL. Both levels are signed off. All figures in this section come from run 013
(``runs/013-release-1.2.rst``), a whole ``make signoff SIGNOFF_FLAGS=--record``
and ``make views`` on a clean checkout of commit ``16d2c2a``. The later commits
up to the release commit add documents, the run record, a corrected reason for
the offset registers in both sign-off configurations and a corrected comment in
the flow's settings. The same run on a clean checkout of the release commit
``d6de39b`` gave the same verdicts, layouts and figures, with the record check
comparing them (run 014, in the same record). Figures that rest on the SRAMs'
typical-only timing views are estimates.

=======================================  ===================  ===============================
Target (ECO 1 level)                     Limit                Result
=======================================  ===================  ===============================
Setup, func and shift, SS/TT/FF          slack >= 0           +64.0 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +8.1 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +684.9 ps setup (SS),
                                         hold                 +20.8 ps hold (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +634.2 ps (SS), +19.4 ps (FF)
Sensor supply separate in LVS            separate net         ``VDD_SENSOR`` passes LVS
SLVT share of cells                      at most 35%          3.3%
Standard-cell idle power / full load     at most 15%          4.7% (TT), 6.8% (SS)
Static drop, ``VDD``                     at most 2%           1.03%
Static drop, ``VSS``                     at most 2%           0.93%
Static drop, ``VDD_SENSOR``              at most 2%           0.10%
Hit latency                              at most 7 cycles     7 cycles
Lines per 1,000 cycles on hits           1000                 1000
Hit throughput                           7.679 G ops/s        7.68 G ops/s
Die area (frozen outline)                at most 49,744 um2   49,744 um2 (176.472 x 281.880)
Cells added by the ECO                   at most 30           19 (55,195 placed)
Cells removed, moved or resized          none                 0, 0, 0
Nets routed again                        at most 100          49
Ports, pins, pin order, outline,         unchanged            unchanged (one new clock sink,
placement, clock tree                                         the DISABLE register)
Equivalence with the patched RTL         proved               ``equiv`` and ``rtl`` pass
Router violations, DRC, LVS              none                 0, 0, 0
Sign-off verdict, both levels            SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===============================

.. list-table:: The recovery, release 1.1 (run 010) against release 1.2 (run 013), ECO 1 level
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - hold cells (``make clock-report``, release level)
     - 5,351
     - 1,040
   * - at input ports / between gate branches
     - 2,409 / 2,772
     - 65 / 940
   * - at macro inputs / scan inputs / within a branch / output ports
     - 44 / 75 / 48 / 3
     - 0 / 22 / 13 / 0
   * - placed standard cells, their area
     - 59,795, 9,352 um2
     - 55,195, 9,022 um2
   * - clock buffers
     - 1,118
     - 756
   * - standard-cell power on ``test=workload``, TT (whole block)
     - 19.16 mW (62.69 mW)
     - 18.25 mW (61.89 mW)
   * - ``core_clk`` insertion at SS, mean (range)
     - 398.6 ps (297.8 to 444.3)
     - 395.0 ps (272.6 to 456.2)
   * - ``core_clk`` insertion at FF, mean (range)
     - 231.2 ps (170.6 to 256.8)
     - 229.2 ps (162.8 to 259.9)
   * - idle ratio, TT / SS
     - 7.3% / 8.6%
     - 4.7% / 6.8%
   * - idle ratio with DISABLE holding a line (estimate), TT / SS
     - 9.2% / 10.5%
     - 6.4% / 8.6%
   * - setup, func SS / TT / FF, shift SS
     - +62.5 / +201.8 / +277.4 / +474.5 ps
     - +64.0 / +193.4 / +267.9 / +469.9 ps
   * - hold, SS / TT / FF (both modes)
     - +34.5 / +21.5 / +13.7 ps
     - +28.3 / +19.1 / +8.1 ps
   * - SLVT share, leakage at TT
     - 0.9%, 0.019 mW
     - 3.3%, 0.039 mW

Closed in this release:

- Hold cells fell from 5,351 to 1,040: from 2,409 to 65 at the input ports,
  from 2,772 to 940 between gate branches and from 44 to none at the macro
  inputs. The placed cells fell from 59,795 to 55,195 and their area from
  9,352 to 9,022 um2, at the ECO level.
- Standard-cell power under the workload fell from 19.16 to 18.25 mW at TT,
  the clock tree's from 2.57 to 2.34 mW, and idle from 7.3% to 4.7% of full
  load (6.4% while DISABLE holds a line).
- The flow's hold repair now reads hold as sign-off does, within 7.9 ps at
  every end under 30 ps (run 012), and the margin is set from that comparison.
- The timing models agree with the block within 5 ps at every corner at both
  levels, so ``make check-views`` passes at SS too. The 7.0 ps miss at
  ``op_ready`` of releases 1.0 and 1.1 is gone with this layout, though its
  cause in the model writer was not worked on, so it may come back with
  another layout.
- The router's own options stand in ``tools/layout_hooks.tcl``, and the flow's
  scripts name plain OpenROAD steps in their place.

Still open or weak, besides the points of releases 1.1 and 1.0 below, which
stand at both levels unless they say otherwise:

- The recovery spent hold and some setup. Sign-off's hold at FF fell from
  +13.7 to +8.1 ps, the F1 to F2 copies being the worst ends, and the flow's
  12 ps margin covers the measured difference with 4 ps to spare. Setup at TT
  and FF lost 8 to 10 ps. The F1 gate's enable from ``fill_valid`` fell from
  93.9 to 65.8 ps at SS, because the tree builder moved the gate up the trunk
  with its registers. The SLVT share rose from 0.9% to 3.3%.
- 940 hold cells between gate branches remain. 586 of them are on the F1 to F2
  copies, which carry the F1 offset on purpose, and the other pairs cross from
  one region gate to another, where their clock paths part (runs/012).
- The F1 registers are clocked up to 92 ps before the register mean at SS, so
  the models ask more hold at the inputs than release 1.1's did (up to 34 ps
  more at SS), since the block no longer pads its inputs beyond the budget.
  ``doc/integration.rst`` gives the figures.
- The offset that the tree builder gives is not monotonic in the latency asked
  of it. At 70 and 80 ps it built the F1 registers about 25 ps later than at
  90 ps, so a change near the tree needs the clock report read again.
- ECO 1's own timing stop reads the constraints before the parasitics, as in
  release 1.1, and so may read port paths a few ps better than sign-off.

The bench is that of release 1.1, which the lock holds, and every bench run
passed, so nothing stands in ``tb/pending``, nor in ``signoff/pending``.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, a functional change made on the routed
release database: bit 1 of CACHE_CTRL, DISABLE, makes every lookup miss and
drops every line that closes, so that the front end runs from the decoders
alone (``doc/spec.rst``, section Cache disable). Its layout builds from its
release commit ``75c73bd``, since ``make finish`` now builds a later release's.
The ECO's RTL and bench changes are the patches ``eco/rtl.patch`` and
``eco/bench.patch``, which make applies to copies in ``build/eco1/``. Its layout
change is the stage ``eco/eco1_layout.tcl``, and its sign-off configuration is
``signoff/uop_cache_eco1.toml``.

Both levels are signed off. All figures in this section come from run 010
(``runs/010-eco1-release-1.1.rst``), a whole ``make signoff`` and ``make
views`` on a clean checkout of commit ``ea5a8ac``. The later commits up to the
release commit ``75c73bd`` add the idle estimate target, an export of
``FLOW_HOME`` to the tools and documents, and change no built file. The same
run on a clean checkout of ``75c73bd`` gave the same verdicts, layouts and
figures, with the record check comparing them (run 011, in the same record).
Figures that rest on the SRAMs' typical-only timing views are estimates.

=======================================  ===================  ===============================
Target (ECO 1 level)                     Limit                Result
=======================================  ===================  ===============================
Setup, func and shift, SS/TT/FF          slack >= 0           +62.5 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +13.7 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +579.4 ps setup (SS),
                                         hold                 +35.2 ps hold (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +525.5 ps (SS), +26.9 ps (FF)
Sensor supply separate in LVS            separate net         ``VDD_SENSOR`` passes LVS
SLVT share of cells                      at most 35%          0.9%
Standard-cell idle power / full load     at most 15%          7.3% (TT), 8.6% (SS)
Static drop, ``VDD``                     at most 2%           1.05%
Static drop, ``VSS``                     at most 2%           1.04%
Static drop, ``VDD_SENSOR``              at most 2%           0.10%
Hit latency                              at most 7 cycles     7 cycles
Lines per 1,000 cycles on hits           1000                 1000
Hit throughput                           7.679 G ops/s        7.68 G ops/s
Die area (frozen outline)                at most 49,744 um2   49,744 um2 (176.472 x 281.880)
Cells added by the ECO                   at most 30           19 (59,795 placed)
Cells removed, moved or resized          none                 0, 0, 0
Nets routed again                        at most 100          49
Ports, pins, pin order, outline,         unchanged            unchanged (one new clock sink,
placement, clock tree                                         the DISABLE register)
Equivalence with the patched RTL         proved               ``equiv`` and ``rtl`` pass
Router violations, DRC, LVS              none                 0, 0, 0
Sign-off verdict, both levels            SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===============================

The release level gave the figures of release 1.0 again in the same run. The
ECO cost 0.8 ps of setup at SS (the new worst path ends at a queue flag that
the ECO masks), left hold and power unchanged, and made scan chain 8 one flop
longer. ``doc/integration.rst`` says what changed for the chip.

Closed in this release:

- DISABLE is specified, reviewed before the patch (rows 13 to 23 of the review
  table), tested by the patched bench in six of its runs, and made on the
  routed database without moving a cell of release 1.0.
- Both levels sign off from one ``make signoff``, and CI runs the function
  checks of both.
- The idle power of the one state that DISABLE adds, a line waiting while the
  packer's clock runs, is estimated at 9.2% (TT) and 10.5% (SS) of full load.

Still open or weak, besides the points of release 1.0 below, which all stand
at the ECO level too:

- The bench cannot see the core cycle in which a ring write lands, so a shift
  of every DISABLE effect by one cycle together would pass, and a lookup
  stalled in T1 across that cycle is not forced.
- While DISABLE holds a line in the queue, the packer's region clock runs in
  idle. The figure above is an estimate from the idle dump, not a simulation
  of that state.
- One ECO mutant in ``fill_occupancy``, which the release's run proved
  equivalent, stayed undecided in the ECO level's run and counts as a
  survivor (28 of 30 caught, against a bar of 26).

Release 1.0
===========

Release 1.0 is signed off. Its layout builds from its release commit
``b11700d``, since ``make signoff`` now rebuilds a later release's. All
figures in this section come from run 008 (``runs/008-release-1.0.rst``), a
whole ``make signoff`` and ``make views`` on a clean checkout of commit
``099357a``, to which the release commit ``b11700d`` adds only documents and
run records. The same run on a clean checkout of ``b11700d`` gave the same
verdict and figures (run 009, in the same record). Figures that rest on the
SRAMs' typical-only timing views are estimates.

=======================================  ===================  ===============================
Target                                   Limit                Result
=======================================  ===================  ===============================
Setup, func and shift, SS/TT/FF          slack >= 0           +63.3 ps (func, SS)
Hold, func and shift, SS/TT/FF           slack >= 0           +13.7 ps (FF)
Sensor ``CTRL`` pins, SS and FF          150 ps setup, 30 ps  +579.5 ps setup (SS),
                                         hold                 +35.2 ps hold (FF)
Sensor ``READING`` capture, SS and FF    slack >= 0           +525.4 ps (SS), +26.9 ps (FF)
Sensor supply separate in LVS            separate net         ``VDD_SENSOR`` passes LVS
SLVT share of cells                      at most 35%          0.9%
Standard-cell idle power / full load     at most 15%          7.3% (TT), 8.6% (SS)
Static drop, ``VDD``                     at most 2%           1.05%
Static drop, ``VSS``                     at most 2%           1.04%
Static drop, ``VDD_SENSOR``              at most 2%           0.10%
Hit latency                              at most 7 cycles     7 cycles
Lines per 1,000 cycles on hits           1000                 1000
Hit throughput                           7.679 G ops/s        7.68 G ops/s
Die area (frozen outline)                at most 49,744 um2   49,744 um2 (176.472 x 281.880)
Cells (synthesis, planned 50,000)        at most 150,000      47,589 (59,776 placed)
Utilization at the floorplan             53%                  53% (57.6% routed)
Sensor to op-slot macros' centroid       at most 30 um        23.2 um
Router violations, DRC, LVS              none                 0, 0, 0
Sign-off verdict                         SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===============================

The sensor rows are the worst paths of those classes from ``make path-report``
on the sign-off run (``runs/007/worst_paths.txt``; run 008 gave the same).

Closed in this release:

- The outline is frozen in the flow's settings and in the limits, and the
  floorplan check fails on any other.
- The clock tree is designed from the gating: gates at their sinks, the region
  gates on a common trunk, the macro clocks early on purpose and LVT buffers.
  Hold cells fell from 7,096 to 5,351, those at macro inputs from 954 to 44,
  and setup at SS rose from +50.5 to +63.3 ps (run 007).
- The worst path of each class is on record (run 007), with depth, wire share
  and slack.
- Both random bench runs assert each reset at its minimum length, alone and
  overlapping, in traffic, with an access in the first cycle after each.
- The hand-off views hold both modes' constraints and the sensor's views, and
  are read back against the layout and the block's timing.

Still open or weak:

- The SS timing model asks 7.0 ps more hold at ``op_ready`` than the block
  does, which is over the read-back's 5 ps tolerance, so ``make check-views``
  fails at SS (run 008). The model is the pessimistic side.
- Two mutants survive the sign-off bench. No port sequence can show the reset
  value of a set's pseudo-LRU tree, because the tree is read only when all
  eight ways of the set are valid, and after a reset clears the valid bits that
  takes eight installs into ways 0 to 7, whose touches rewrite all seven nodes
  first. The ring term of the region clock enables changes no port either. The
  project's region clock check, which looks inside the design, fails on it.
- 5,351 hold cells remain: 2,409 on input-port paths, because the budgets count
  from the mean arrival and a port path gets no reconvergence credit for the
  derated tree, and 2,772 between gate branches, whose clock paths part at the
  region gates (run 007 gives the paths).
- The SRAM and sensor cells of the GDS are empty, as the kit and the analog
  team ship no layout for them.
- Timing and power that touch the SRAMs rest on typical-only views derated by
  10%, so they are estimates. No timing model is written for scan shift.
- The two-entry line queue limits installs more than the specification's
  one-group example suggests. A line without a miss record needs five cycles
  at the head, so the bench's fill runs (runs/signoff.csv, run 008) install
  203 lines per 1,000 cycles for one-group blocks offered at 1,000 without a
  miss ahead, for two-group blocks offered at 500 with or without one, and
  for a mix of both. Only one-group blocks after a miss, whose records spare
  most probes, reach 291. The other lines are dropped as ``drop_full``.

Nothing stands in ``signoff/pending``. RTL freeze is at commit ``3387056``.
