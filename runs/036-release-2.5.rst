Runs 036 to 040: release 2.5, the sensor's READING window
=========================================================

The sensor gives ``READING`` only as valid 250 ps after ``CLK``. With no
earliest time given, the output may change at the clock edge, so setup must
take 250 ps and hold 0 ps at every corner. Each corner's view gave the arc one
scalar delay, which the timer takes for the earliest and the latest change
alike: 250 ps in the SS and TT views and 0 ps in the FF view. At SS and TT hold
was therefore checked against 237.5 ps (250 ps less the 5% early derate), and
at FF setup against 0 ps. No path failed, but each corner checked one side of
the window with a figure that the sensor never gave.

The fix (``9075d47``) gives every corner's view the 250 ps arc and derates the
sensor cell's early delay to 0 in the constraints that both modes share. The
late delay keeps the 5% derate of every cell, so setup takes 262.5 ps at every
corner, and hold takes 0 ps. The hand-off constraints carry the derate, and
the views check expects it and 250 ps in each sensor view.

* Run 036, on a clean checkout of ``5d4e930`` (release 2.4) on this machine,
  built both levels to GDS and ran sign-off's slack check, the path report at
  SS and FF for setup and hold, and ``make views``. Its setup and hold (+32.3
  and +3.1 ps in the base, +21.9 and +5.6 ps in the derivative) and its sensor
  rows are run 034's.
* Run 037 timed run 036's layouts with the views and constraints of
  ``9075d47``: sign-off's slack check and the path report, in a checkout of
  that commit over a copy of run 036's build.
* Run 038, on a clean checkout of ``9075d47``, ran ``make signoff
  SIGNOFF_FLAGS=--record``, and for both levels the path report, ``make
  views``, ``make -k check-views``, the hold comparison, the clock and spare
  reports, the floorplan check, the picture and the selftests. It is the
  release run.
* Run 039, on a clean checkout of ``5028d48``, the commit with run 038's
  record, ran ``make signoff`` with the record compared, ``make views`` and
  ``make -k check-views``, and compared its DEFs with run 038's.
* Run 040, on a clean checkout of ``a5ce25a``, which mends the hand-off
  constraints (below), built both levels, ran ``make views``, ``make -k
  check-views`` and the views selftest, and compared its DEFs with run 038's.

Cause and fix
-------------

The path report shows the change at the end ``reading_q[9]`` of the base at
SS for hold. With the old view the sensor's arc adds 237.5 ps, and with the
new one nothing (delay and time in ns, the other columns cut):

.. code-block:: text

   run 036, old view
     0.0002    0.3920 ^ u_sensor/CLK (thermal_droop_sensor)
     0.2375    0.6295 v u_sensor/READING[9] (thermal_droop_sensor)
     0.0715    0.7016 v hold14443/Y (HB3xp67_ASAP7_75t_R)
               0.7016   data arrival time
               0.2838   slack (MET)
   run 038, new view and derate
     0.0002    0.3920 ^ u_sensor/CLK (thermal_droop_sensor)
     0.0000    0.3920 v u_sensor/READING[9] (thermal_droop_sensor)
     0.0715    0.4641 v hold14399/Y (HB3xp67_ASAP7_75t_R)
               0.4641   data arrival time
               0.0463   slack (MET)

At FF for setup the arc now adds 262.5 ps instead of 0 (``READING[10]``,
+578.2 ps against +840.7 ps). The router's timer warns about the zero factor
in every stage that reads the constraints, which is the intent (the line is
in ``tools/log_excerpts.rst``). Sign-off's constraint checks passed with it
(``sdc``, 21 of 21 items, both levels).

.. list-table:: ``READING`` to its capture registers, worst slack (``make path-report``, ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and run
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``uop_cache``, run 036 (old views)
     - +510.0
     - +283.8
     - +840.7
     - +15.5
   * - ``uop_cache``, run 037 (run 036's layout, new views)
     - +510.0
     - +46.3
     - +578.2
     - +15.5
   * - ``uop_cache``, run 038
     - +510.0
     - +46.3
     - +578.2
     - +15.5
   * - ``uop_cache_short``, run 036 (old views)
     - +500.1
     - +277.4
     - +839.7
     - +10.9
   * - ``uop_cache_short``, run 037 (run 036's layout, new views)
     - +500.1
     - +39.9
     - +577.2
     - +10.9
   * - ``uop_cache_short``, run 038
     - +492.2
     - +56.0
     - +573.7
     - +20.2

Run 037 shows that release 2.4's layouts meet the window as they stand: every
item of sign-off's slack check passed at both levels, with the worst setup and
hold unchanged. The committed flow reads the same constraints, though, so its
layouts follow them. Placement and the tree did not change: the placed DEF and
the DEF after the tree of both levels are run 036's byte for byte. The route
stage's hold repair, which now sees hold at SS against a change at the clock
edge, changed a few of its choices:

* In the base it chose the same cells at the same places in another order, so
  566 hold cells and the nets that they drive have other names. With those
  names taken out, the routed DEF of run 038 is run 036's line for line, and
  every sign-off figure of the base, its record rows included, is unchanged.
* In the derivative it put an HB4 delay cell on each of the 13 ``READING``
  paths, where release 2.4 had HB3 cells on 12 of them and HB4 on one, and
  left out two HB1 cells elsewhere: 1,376 hold cells against 1,378. One of
  them was the third delay cell on the F1 to F2 copy ``f2_ops[118]``, which
  now has the worst hold, +5.0 ps at FF (release 2.4: +5.6 ps on the T5
  crossbar copy, which is unchanged). The record's cell area, power and wire
  length moved in the fourth or fifth digit.

No ECO script or patch stands in the tree, so none had to be kept for the
earlier layouts.

Hand-off constraints
--------------------

Run 038's hand-off constraints carried the derate twice: as the source's line
and as the timing writer's own lines, one for each corner's sensor library
loaded in that session (``thermal_droop_sensor_SS`` and ``_FF``). At another
corner such a line matches no library. The views step now drops every derate
line that the writer wrote, its copies of the 5% and the SRAMs' derates among
them, and keeps the source's lines. The views
check wants each of the seven derates exactly once in the source's form. On
run 036's views it failed 3 of 45 checks (no sensor derate in either mode and
0 ps in the FF sensor view), on run 038's 2 of 45 (the writer's lines), and on
run 040's views it passed.

.. code-block:: text

   run 036's views: VIEWS FAIL: 3 of 45 checks, first: uop_cache_func.sdc has the derates
     [('early', '0.90', 'cell', ' $sram_cells'), ('early', '0.95', 'cell', ''), ...]
     thermal_droop_sensor_ff.lib gives setup, hold and READING valid [150.0, 30.0, 0.0],
     expected [150.0, 30.0, 250.0]
   run 038's views: VIEWS FAIL: 2 of 45 checks, first: uop_cache_func.sdc has the derates
     [..., ('set_timing_derate -cell_delay -early 0.0000 [get_lib_cells
     {thermal_droop_sensor_FF/thermal_droop_sensor}]',), ...]

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record
   figures: cell_area_um2=9261 wire_length_um=6.8653e+05 power_mw=69.483
   setup_slack_ns=0.032251 hold_slack_ns=0.003077 timed_endpoints=56380
   SIGNOFF PASS uop_cache_short: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   figures: cell_area_um2=9365.7 wire_length_um=7.6264e+05 power_mw=69.765
   setup_slack_ns=0.021911 hold_slack_ns=0.005032 timed_endpoints=56380
   BENCH-960 PASS: 12 runs at 1.041667 ns
   hold compare (uop_cache_short): flow minus sign-off, at most 7.2 ps
   (u_fill_packer.f2_ops[413]$_DFF_P_/D)

Both levels passed every check of the sign-off command that applies, and
every project check: the scan shift through all 16 chains, the four-state
reset runs, the region clock and PLRU reset checks, the SLVT share (4.7 and
5.8%), the idle ratio (5.7 and 6.4% at TT, 7.9 and 9.2% at SS), the static
drop (1.38 and 1.54% at worst), the sensor keep-out, the floorplan check and
the selftests, with the figures of run 034. ``make signoff`` exited 0.
The base's record rows came out unchanged, and the derivative's moved only in
hold slack, cell area, power and wire length. The clock reports count 848 and
796 clock buffers and 1,339 and 1,376 hold cells, and the late groups' middle
registers lie 0.4 to 6.7 um from a free spare, as in release 2.4.
``runs/036/`` holds the verdict and check lines of both levels and the
sensor rows of the path reports of runs 036 to 038.

.. image:: img/uop_cache_short_layout_2.5.png
   :width: 240
   :alt: the routed uop_cache_short of run 038

Run 040 built both levels from a clean checkout of ``a5ce25a``, and its
placed, routed and final DEFs are run 038's byte for byte. Its views of both
levels passed the views check (45 of 45) and were read back at every corner in
both modes (``MODEL PASS``, worst differences -2.50 and +1.55 ps), and the
views selftest failed each read-back on its doctored view, as it should.
``runs/036/views_checks.txt`` holds these lines and the views check's failures
on the views of runs 036 and 038.

Run 039, on a clean checkout of ``5028d48`` made where the locked limits
could be compared, gave SIGNOFF PASS at both levels with the lock (3 of 3 items) and the record
(31 of 31 items each) compared, and ``make signoff`` exited 0 with every
project check and the bench at 1.041667 ns passing. Its placed, routed and
final DEFs are run 038's byte for byte, and its views, written before the fix
of ``a5ce25a``, passed the views check and read-back of ``5028d48``.

Not run or not checked
----------------------

* Run 038 was made in a folder with no locked limits beside it, so its lock
  check had nothing to compare (not applicable). The same limits passed the
  lock check (3 of 3 items, both levels) in the project's working copy and in
  run 039's whole run.
* The mean ``core_clk`` insertion was not measured again. The DEFs after the
  tree are release 2.4's byte for byte, so the derivative's 427.9 ps of run
  034 stands for its bound of 434.0 ps.
* The path report gives SS and FF. TT is timed only by sign-off's slack check,
  whose items passed at every corner.
* The hand-off sensor views keep one delay for the arc, as Liberty gives it. A
  chip that times the sensor from them must apply the same early derate,
  which the integration notes say.
