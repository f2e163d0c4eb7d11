Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS in
``func``, hold is the worst hold slack at FF, overflow is global routing's,
and DRC is the router's violation count. The record of each run says what it
showed and what followed.

RTL freeze is at commit ``3387056``. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
changes since are ``a9c54f3`` (release 1.3), which folds the DISABLE patch
of release 1.1 into ``rtl/`` unchanged, so that a new tape-out takes it from
the source, and ``1f403fd`` (release 2.0), which opens the F1 gate on
``fill_valid`` alone for the path report's fill inputs class of run 018, and
``d5be430`` (release 2.3), which folds release 2.2's saturating counters into
``rtl/`` unchanged from the metal fix's patch. The frozen outline is 176.472 x 281.880 um (die
49,744 um2), core 175.392 x 280.800 um (49,250 um2). From release 2.4 the
derivative ``uop_cache_short`` is built beside it in 199.530 x 248.940 um (die
49,671 um2), core 198.450 x 247.860 um, and rows 033 to 035 give its figures.
Rows 036 to 040 build both levels and give the base's figure first.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Commit
   * - `001 <001-first-synthesis.rst>`_
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 7,324
     - ``a81029d``
   * - `002 <002-first-layout.rst>`_
     - GDS
     - +11.0
     - 0
     - +10.0
     - 0
     - 0
     - as 003
     - ``67c5df1``
   * - `003 <003-signoff-timing-layout.rst>`_
     - sign-off, timing and layout
     - +46.5
     - 0
     - -0.8
     - 0
     - 0
     - 10,024
     - ``67c5df1``
   * - `004 <004-dry-run-other-checks.rst>`_
     - sign-off, remaining groups
     - not run
     - not run
     - not run
     - 0
     - 0
     - as 005
     - ``d215f3d`` (flow in work)
   * - `005 <005-hold-and-port-buffers.rst>`_
     - sign-off, slack, electrical, clocks
     - +50.5
     - 0
     - +5.6
     - 0
     - 0
     - 9,494
     - ``d8f3d82``
   * - `006 <006-first-full-signoff.rst>`_
     - SIGNOFF PASS, whole run
     - +50.5
     - 0
     - +5.6
     - 0
     - 0
     - 9,494
     - ``d8f3d82``
   * - `007 <007-clock-tree-and-hold.rst>`_
     - SIGNOFF PASS, whole run
     - +63.3
     - 0
     - +13.7
     - 0
     - 0
     - 9,350
     - ``cc5ace0``
   * - `008 <008-release-1.0.rst>`_
     - SIGNOFF PASS, whole run, views, Release 1.0
     - +63.3
     - 0
     - +13.7
     - 0
     - 0
     - 9,350
     - ``099357a``
   * - `009 <008-release-1.0.rst>`_
     - SIGNOFF PASS, whole run and views, repeat at the release commit
     - +63.3
     - 0
     - +13.7
     - 0
     - 0
     - 9,350
     - ``b11700d``
   * - `010 <010-eco1-release-1.1.rst>`_
     - SIGNOFF PASS at the release and ECO 1 levels, whole run and views,
       Release 1.1 (ECO level's figures)
     - +62.5
     - 0
     - +13.7
     - 0
     - 0
     - 9,352
     - ``ea5a8ac``
   * - `011 <010-eco1-release-1.1.rst>`_
     - SIGNOFF PASS at both levels with the record compared, whole run and
       views, repeat at the release 1.1 commit
     - +62.5
     - 0
     - +13.7
     - 0
     - 0
     - 9,352
     - ``75c73bd``
   * - `012 <012-hold-trials.rst>`_
     - layout trials to routing, with sign-off timing (``--only slack``) on
       three of them
     - +63.8 (m6, sign-off)
     - 0
     - +8.1 (m6, sign-off)
     - 0
     - 0
     - as 013
     - ``a6de4f6``
   * - `013 <013-release-1.2.rst>`_
     - SIGNOFF PASS at the release and ECO 1 levels, whole run and views,
       Release 1.2 (ECO level's figures)
     - +64.0
     - 0
     - +8.1
     - 0
     - 0
     - 9,022
     - ``16d2c2a``
   * - `014 <013-release-1.2.rst>`_
     - SIGNOFF PASS at both levels with the record compared, whole run and
       views, repeat at the release 1.2 commit
     - +64.0
     - 0
     - +8.1
     - 0
     - 0
     - 9,022
     - ``d6de39b``
   * - `015 <015-folded-rtl.rst>`_
     - SIGNOFF PASS on the folded RTL, whole run, views and the bench at
       0.9375 ns, with the layout trials; not released, since 752 pins moved
     - +17.7
     - 0
     - +6.7
     - 0
     - 0
     - 9,036
     - ``5e1d097``
   * - `016 <016-release-1.3.rst>`_
     - SIGNOFF PASS, whole run, views and the bench at 0.9375 ns, Release 1.3,
       with release 1.2's pins
     - +50.8
     - 0
     - +7.1
     - 0
     - 0
     - 9,112
     - ``8febaac``
   * - `017 <016-release-1.3.rst>`_
     - SIGNOFF PASS with the record compared, views, read-back and floorplan
       check, repeat after the release 1.3 commit
     - +50.8
     - 0
     - +7.1
     - 0
     - 0
     - 9,112
     - ``63414eb``
   * - `018 <018-grade-2.0-trials.rst>`_
     - sign-off timing only: release 1.3's RTL and flow at 937.5 ps, the F1
       gate's enable fails
     - -23.1
     - -23.1
     - +6.2
     - 0
     - 0
     -
     - ``ee9e256``
   * - `019 <018-grade-2.0-trials.rst>`_
     - sign-off timing only: eight gate trials, and the chosen split gates
       with the F1 gate on ``fill_valid``
     - +37.4
     - 0
     - +5.9
     - 0
     - 0
     - 9,124
     - ``1f403fd``
   * - `020 <020-release-2.0.rst>`_
     - SIGNOFF FAIL on the configuration's power workload name (power and
       ir not run), every other check passed
     - +37.4
     - 0
     - +5.9
     - 0
     - 0
     - 9,124
     - ``26593b1``
   * - `021 <020-release-2.0.rst>`_
     - SIGNOFF PASS, whole run, views and the bench at 1.041667 ns, Release
       2.0
     - +37.4
     - 0
     - +5.9
     - 0
     - 0
     - 9,124
     - ``48761eb``
   * - `022 <020-release-2.0.rst>`_
     - SIGNOFF PASS with the record compared, views, read-back and floorplan
       check, repeat after the release 2.0 commit
     - +37.4
     - 0
     - +5.9
     - 0
     - 0
     - 9,124
     - ``b1f6ca2``
   * - `023 <023-spare-trials.rst>`_
     - route, eight trial layouts of the spare cells; sign-off's timing and
       logic checks on trial C
     - +23.6 (C)
     - 0
     - +5.3 (C)
     - 0
     - 0
     - 9,206 (C)
     - ``84fc9c4`` to ``bcee4c7``
   * - `024 <025-release-2.1.rst>`_
     - SIGNOFF PASS, whole run and views, trial C without the line queue
       region, before the review's fixes
     - +23.6
     - 0
     - +5.3
     - 0
     - 0
     - 9,206
     - ``d07e773``
   * - `025 <025-release-2.1.rst>`_
     - SIGNOFF PASS, whole run, views and the bench at 1.041667 ns, release
       2.1; the views' read-back fails at SS and TT on the ``op_ready`` hold
     - +31.9
     - 0
     - +5.1
     - 0
     - 0
     - 9,292
     - ``66ba8ed``
   * - `026 <025-release-2.1.rst>`_
     - SIGNOFF PASS with the record compared, views, read-back (same
       ``op_ready`` miss), selftests and floorplan check, repeat after run
       025's records
     - +31.9
     - 0
     - +5.1
     - 0
     - 0
     - 9,292
     - ``86193a8``
   * - `027 <027-eco2-trials.rst>`_
     - ECO 2 layout stage in six forms on release 2.1's database; sign-off
       of the ECO level on trials D (in part) and F
     - +32.0 (F)
     - 0
     - +5.0 (F)
     - 0
     - 0
     - 9,292
     - working tree after ``65823bf``
   * - `028 <028-release-2.2.rst>`_
     - SIGNOFF PASS at both levels, whole run with ``--record``, views and
       selftests, release 2.2; the ECO level's floorplan check failed on a
       make rule and passed after its fix; the views' read-back fails at SS
       and TT on the ``op_ready`` hold
     - +35.4
     - 0
     - +5.0
     - 0
     - 0
     - 9,292
     - ``8ed7fde``
   * - `029 <028-release-2.2.rst>`_
     - SIGNOFF PASS at both levels with the record compared, ``make signoff``
       exit 0, views, read-back (same ``op_ready`` miss) and the changed
       layers, repeat after run 028's fix
     - +35.4
     - 0
     - +5.0
     - 0
     - 0
     - 9,292
     - ``d972871``
   * - `030 <030-release-2.3.rst>`_
     - SIGNOFF PASS, whole run with ``--record``, views and selftests, tree of
       x8 and larger throughout; standard-cell power and idle ratio above
       release 2.2's, so not the release
     - +9.3
     - 0
     - +5.8
     - 0
     - 0
     - 9,340
     - ``edd4ade``
   * - `031 <030-release-2.3.rst>`_
     - SIGNOFF PASS, whole run with ``--record``, views, read-back at every
       corner and selftests, release 2.3
     - +32.3
     - 0
     - +3.1
     - 0
     - 0
     - 9,261
     - ``6f59c4c``
   * - `032 <030-release-2.3.rst>`_
     - SIGNOFF PASS with the record compared (31 of 31), ``make signoff``
       exit 0, views and read-back; the DEF is run 031's byte for byte
     - +32.3
     - 0
     - +3.1
     - 0
     - 0
     - 9,261
     - ``39392d8``
   * - `033 <033-release-2.4.rst>`_
     - ``uop_cache_short`` first trial: sign-off passed but for the record
       (no row yet); two late spare groups over 10 um, 1,105 clock buffers
     - +25.0
     - 0
     - +5.4
     - 0
     - 0
     - 9,338
     - ``57018a8``
   * - `034 <033-release-2.4.rst>`_
     - ``uop_cache_short``: SIGNOFF PASS with the record renewed, ``make
       signoff`` of both levels, views and read-back of both; the base's DEF
       is run 031's byte for byte
     - +21.9
     - 0
     - +5.6
     - 0
     - 0
     - 9,366
     - ``2be3d6e``
   * - `035 <033-release-2.4.rst>`_
     - both levels SIGNOFF PASS with the record compared (31 of 31 each),
       ``make signoff`` exit 0, views and read-back; both DEFs are run 034's
       byte for byte
     - +21.9
     - 0
     - +5.6
     - 0
     - 0
     - 9,366
     - ``4b371eb``
   * - `036 <036-release-2.5.rst>`_
     - release 2.4 rebuilt on this machine: both levels to GDS, sign-off's
       slack check, path report and views, with run 034's figures
     - +32.3 / +21.9
     - 0
     - +3.1 / +5.6
     - 0
     - 0
     - 9,261 / 9,366
     - ``5d4e930``
   * - `037 <036-release-2.5.rst>`_
     - run 036's layouts, slack check and path report with the sensor's
       new views and constraints: all passed, ``READING`` hold at SS +46.3 /
       +39.9 ps
     - +32.3 / +21.9
     - 0
     - +3.1 / +5.6
     - 0
     - 0
     - 9,261 / 9,366
     - ``9075d47``
   * - `038 <036-release-2.5.rst>`_
     - SIGNOFF PASS at both levels with the record renewed, path report,
       views and read-back, reports and selftests; release 2.5
     - +32.3 / +21.9
     - 0
     - +3.1 / +5.0
     - 0
     - 0
     - 9,261 / 9,366
     - ``9075d47``
   * - `039 <036-release-2.5.rst>`_
     - SIGNOFF PASS at both levels with the lock and record compared (31 of
       31 each), ``make signoff`` exit 0, views and read-back; DEFs run 038's
     - +32.3 / +21.9
     - 0
     - +3.1 / +5.0
     - 0
     - 0
     - 9,261 / 9,366
     - ``5028d48``
   * - `040 <036-release-2.5.rst>`_
     - both levels to GDS, views, read-back at every corner and views selftest,
       with each derate once in the hand-off constraints; DEFs run 038's
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 9,261 / 9,366
     - ``a5ce25a``
