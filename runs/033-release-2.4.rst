Runs 033 to 035: release 2.4, the short-outline derivative
==========================================================

Release 2.4 adds ``uop_cache_short``, the block laid out a second time from
release 2.3's RTL, bench and constraints in a 1.25:1 outline no larger than
the base's (specification, section Short outline). The layout scripts learn
the second outline through make's ``LEVEL`` and ``flow/uop_cache_short.tcl``,
and the base ``uop_cache`` must keep release 2.3's layout.

* Run 033 is the derivative's first trial: the plan's floorplan with the
  base's spare and tree settings, built and signed off from the working tree
  of ``57018a8``. It passed every sign-off check but the record, and it is the
  layout that the review of rows 69 and 70 and the evidence for rows 72 and 73
  of the design review were taken on.
* Fourteen trials (below) changed the spares and the tree on copies of the
  flow, each built from the floorplan to routing and read with ``make
  clock-report``.
* Run 034, on a clean checkout of ``2be3d6e``, ran ``make signoff
  SIGNOFF_FLAGS=--record`` for both levels, ``make views``, and for each level
  ``make -k check-views``, every selftest, the floorplan check and the spare,
  path, hold, clock and band reports, the picture and the idle detail. It is
  the release run.
* Run 035, on a clean checkout of ``4b371eb``, the commit that renewed the
  record, ran ``make signoff`` with the record compared, ``make views`` and
  ``make -k check-views``, and compared its DEFs with run 034's.

Cause and fix
-------------

The first trial fitted. The die is 199.53 x 248.94 um (49,671.0 um2 at
1.2476:1), the sensor stands 23.22 um from the slot banks' centroid, the east
band is 37.45 um wide, and the west band beside the tag banks placed 42.7% of
its free area (38.4% in the base). Global routing used 24 to 34% of the M6
tracks over each macro column, and detailed routing ended with 0 violations.
At SS every class kept its slack, and sign-off passed with +25.0 ps of setup
and +5.4 ps of hold.

Two things failed. The floorplan check found the line queue's middle
register 10.5 um and the ring and sensor group's 28.1 um from a free spare.
The line queue's region of 6 x 24 um was centred between pair B's channel and
the sensor's halo, so its registers went into the channel, and 145 of the 154
ring and sensor registers lay in pair B's channel below the sensor, where no
cluster may stand within 25 um. Each fix moved the next group into a channel:
with the line queue and the ring and sensor registers in regions, the lookup
control went into pair A's channel (27.5 um), and with the lookup group in a
region as well, the packer's close registers (29.9 um). The release therefore
gives each late group all its registers in a region of its own, at the free
point nearest their centroid where it overlaps no keep-out and no other
region, with its cluster inside. The lookup group's farthest register then lay
30.5 um from a spare, over the 30 um reach, and one more cluster for the
groups (16 of 29) closed that.

The tree was the second. With the base's settings the first trial had 1,105
clock buffers, with leaves of a median 13 sinks against the base's 20. The tree
builder met its 45 ps aim strictly where rows had room, and which placements
gave small leaves followed no setting that we could find: on five placements,
the base's settings gave 767 to 1,102 buffers at the tree stage, a 50 um limit
on a leaf's span 866 to 1,208, a 50 ps aim 784 to 920, and both 781 to 1,055.
On the release placement both together gave the fewest buffers and the least
insertion, and the F1 registers asked 95 ps early instead of 90 took its hold
cells from 1,485 to 1,378.

.. code-block:: text

   spares: 47 line_queue registers in a region of 6.0 x 24.0 um at 103.5 117.5 um
   spares: 18 packer_close registers in a region of 6.0 x 12.0 um at 45.5 71.5 um
   spares: 62 lookup_control registers in a region of 8.0 x 24.0 um at 43.5 139.5 um
   spares: 154 ring_sensor registers in a region of 10.0 x 24.0 um at 135.5 117.5 um

The tree stage's log gave the leaves' slew aim of 50 ps at the registers, at
most 32 sinks a leaf, and 782 ``core_clk`` buffers made by the tree builder;
its own lines are kept in ``tools/log_excerpts.rst``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache_short: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: die_area_um2=49671 cell_area_um2=9365.7 wire_length_um=7.6263e+05
   power_mw=69.765 setup_slack_ns=0.021911 hold_slack_ns=0.005636 timed_endpoints=56380
   check_floorplan: passed
   IDLE PASS: standard-cell power at TT 1.344 mW idle against 21.040 mW under the workload, 6.4%
   IDLE PASS: standard-cell power at SS 1.589 mW idle against 17.292 mW under the workload, 9.2%
   IR PASS: worst static drop 1.54% on VDD (limit 2%; VDD 1.54%, VSS 1.45%, VDD_SENSOR 0.10%)
   KEEPOUT PASS: no wire or via of M1, M2, M3, M4, M5 in the sensor or its 4.0 um halo
   SLVT PASS: 5.8% of 60033 standard cells are SLVT (limit 35%)
   SCAN PASS: 16 chains, 12315 flops, 2277 bits checked, each at scan_out after exactly its chain length
   VIEWS PASS: 45 checks on the abstract, GDS, pin order, models and sensor views
   MODEL PASS: SS, 58 figures within 5.0 ps of the block's own timing, worst +1.38 ps
   hold compare: flow minus sign-off, at most 7.2 ps (u_fill_packer.f2_ops[413]$_DFF_P_/D),
   99th percentile 6.0 ps, mean 0.1 ps

The worst setup path is the F1 gate enable from ``fill_valid`` (+21.9 ps at
SS) and the worst hold the T5 crossbar copy (+5.6 ps at FF). ``make signoff``
built and judged both levels and exited 0 after 75 min, and every later step
of the run exited 0. The base signed off again with release 2.3's figures: its
placed and final DEFs are run 031's byte for byte, its record rows came out
unchanged, and its views equal run 031's but for the GDS's time stamps. ``runs/034/`` holds the verdict and check lines
of both levels, the derivative's path report, clock report tables, hold
comparison, spare report and idle detail, and the band report of both.

Against the base
----------------

.. list-table:: The base (release 2.3, run 031) and the derivative (run 034)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``uop_cache``
     - ``uop_cache_short``
     - Target
   * - die, ratio
     - 176.472 x 281.880 um, 1.5973:1
     - 199.530 x 248.940 um, 1.2476:1
     - 1.25:1 within 0.5%, at most 49,744 um2
   * - bands west, lookup, bank field, east
     - 38, 12, 91.88, 33.51 um
     - 38, 12, 111.0, 37.45 um
     - east at least 18 um
   * - sensor to the slot banks' centroid
     - 23.22 um
     - 23.22 um
     - at most 30 um
   * - worst setup at SS, and its class
     - +32.3 ps, the F1 enable
     - +21.9 ps, the F1 enable
     - at least 0
   * - worst hold at FF
     - +3.1 ps
     - +5.6 ps
     - at least 0
   * - clock buffers, both clocks
     - 848
     - 796
     - at most 932
   * - mean ``core_clk`` insertion of the sinks at SS
     - 414.0 ps
     - 427.9 ps
     - at most 434.0 ps
   * - hold cells, on the fill bus
     - 1,339, 0
     - 1,378, 248
     - at most 1,472
   * - flow-to-sign-off hold difference at FF
     - 8.3 ps
     - 7.2 ps
     - none (base's open row)
   * - placed cells, spares among them
     - 58,952 (580)
     - 60,033 (580)
     - none
   * - standard-cell area
     - 9,261 um2
     - 9,366 um2
     - none
   * - wire length
     - 686,532 um
     - 762,631 um
     - none
   * - block power at TT
     - 69.48 mW
     - 69.77 mW
     - at most 71.57 mW
   * - idle ratio TT and SS
     - 5.7% and 7.9%
     - 6.4% and 9.2%
     - at most 15%
   * - static drop VDD, VSS, ``VDD_SENSOR``
     - 1.23, 1.38 and 0.10%
     - 1.54, 1.45 and 0.10%
     - at most 2%
   * - late groups' middle register to a free spare (line queue, packer
       close, lookup control, ring and sensor)
     - 0.9, 0.4, 1.3 and 6.7 um
     - 1.5, 1.0, 6.1 and 0.7 um
     - at most 10 um
   * - M6 use over pair A's west stack, pair B's west stack, the east stack
       (global route after the tree, ``make band-report``)
     - 26.8, 23.8% and none
     - 37.0, 23.8 and 26.6%
     - none
   * - west band beside the tag banks, density
     - 7,089 um2, 38.4%
     - 5,837 um2, 43.5%
     - none

.. list-table:: Slack of the worst path of some classes (``make path-report``, ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - SS setup, base
     - SS setup, short
     - FF hold, base
     - FF hold, short
   * - T2 S2 to S3
     - 176.6
     - 157.6
     - 37.4
     - 45.2
   * - T5 S5 to S6 (crossbar)
     - 129.1
     - 118.9
     - 6.6
     - 5.6
   * - T7 output register to op_data
     - 123.1
     - 166.1
     - 48.4
     - 41.2
   * - fill inputs
     - 32.3
     - 21.9
     - 9.8
     - 9.0
   * - F1 to F2, group compare
     - 159.5
     - 136.3
     - 3.1
     - 6.3
   * - F2 packer loop
     - 67.9
     - 69.1
     - 8.1
     - 15.1
   * - F2 to line queue
     - 56.2
     - 57.3
     - 15.9
     - 10.6
   * - sensor CTRL inputs
     - 533.3
     - 555.3
     - 7.4
     - 18.9
   * - sensor READING outputs
     - 510.0
     - 500.1
     - 15.5
     - 10.9

The derivative's clock buffers, mean insertion, hold cells and power stay
within the bounds set against the base (10%, 20 ps, 10% and 3%), and every
exit criterion is met on its own layout. The fill bus takes 248 delay cells
where the base takes none, and the F1 enables keep 21.9 ps, 10.4 ps less than
in the base, because the derivative's tree and F1 lead differ. Neither has a
target of its own. The flow-to-sign-off hold difference is 7.2 ps, less than
the base's 8.3 ps, so the 9 ps margin is 1.25 times it rather than twice, and
the base's open hold-margin row stands for both levels.

Run 035
-------

.. code-block:: text

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS uop_cache_short: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === 23:03:25 exit 0 after 4382 s: make signoff
   === 23:05:29 base 9_finish.def equals run 034's
   === 23:05:29 derivative 9_finish.def equals run 034's
   === 23:05:30 base 9_finish.def equals run 031's

``make views`` and ``make -k check-views`` of both levels exited 0 with every
read-back passing (``runs/035/``). Both levels' DEFs are run 034's byte for
byte, and the base's is still run 031's.

Trials
------

Trial placements P1 to P5 differ in the spare settings. P1 is the first trial
(run 033); P2 puts the line queue's and the ring and sensor group's channel
registers in regions clear of keep-outs, with pins moved by bus groups; P3
adds a region for the lookup group's channel registers; P4 puts every late
group's registers in a region; P5 adds the sixteenth group cluster and is the
release placement. Figures are from ``make clock-report`` after routing; the
worst setup is the flow's own after routing.

.. list-table:: Trials of the derivative
   :header-rows: 1
   :widths: 8 32 10 10 10 10 20

   * - Place
     - Tree
     - Buffers
     - Mean SS (ps)
     - Hold cells
     - Fill-bus cells
     - Note
   * - P1
     - base
     - 1,105
     - 428.5
     - 1,368
     - 118
     - two late groups over 10 um
   * - P1
     - leaves BUFx8 and x12
     - 1,145
     - 397.7
     - 1,539
     - 297
     -
   * - P1
     - aim 50 ps
     - 920
     - 447.5
     - 990
     - 84
     -
   * - P1
     - span 50 um
     - 882
     - 374.0
     - 1,307
     - 156
     - two late groups over 10 um
   * - P2
     - span 50 um
     - 1,204
     - 451.6
     - 1,208
     - 0
     - lookup control 27.5 um
   * - P3
     - span 50 um
     - 1,260
     - 421.2
     - 1,712
     - 373
     - packer close 29.9 um
   * - P4
     - span 50 um
     - 918
     - 432.8
     - 1,340
     - 47
     - lookup group reach 30.5 um
   * - P5
     - span 50 um
     - 1,175
     - 425.9
     - 1,318
     - 28
     -
   * - P5
     - base
     - 816
     - 437.2
     - 1,432
     - 0
     -
   * - P5
     - aim 50 ps, span 50 um
     - 795
     - 432.7
     - 1,485
     - 149
     -
   * - P5
     - leaves BUFx8 and x12
     - 876
     - 418.8
     - 1,586
     - 182
     -
   * - P5
     - aim 50 ps
     - 941
     - 444.2
     - 1,583
     - 79
     - setup -8.9 ps in the flow
   * - P5
     - base, F1 85 ps early
     - 802
     - 432.7
     - 1,406
     - 85
     - setup +1.8 ps in the flow
   * - P5
     - aim 50 ps, span 50 um, F1 95 ps early
     - 796
     - 427.9
     - 1,378
     - 231
     - the release

The fill-bus column counts the delay cells on ``fill_ops`` alone. The tree
stage alone was also built on P2 to P5 with the settings of other rows, which
gave the buffer counts quoted above, and on P4 and P5 with the tree builder's
timing turned off, which gave 1,420 and 1,433 buffers (the option and the log
lines are in ``tools/log_excerpts.rst``).

The floorplan stage was seen to stop on a copy of the settings with a core of
199.80 x 247.86 um (a die of 50,007.1 um2, larger than the base's 49,743.9
um2) and on one of 194.40 x 247.86 um (a ratio of 1.2735, more than 0.5% from
1.25).

Pins
----

The first pin file scaled only the space beyond one pitch between pins, which
moved op lanes 0, 1, 6 and 7 by up to 0.77 um out of their eighths of the east
edge, and ``make check-views`` failed on them. The generator now moves
each bus group by its centre, and every lane lies inside its eighth, within
0.06 to 1.0 um of the nearer boundary.

Not run or not checked
----------------------

* The placement's sensitivity remains. The tree builder gave between 767 and
  1,260 buffers on placements that differ by a few spare settings, so a later
  change to the derivative's placement must be judged by a new clock report.
* The fill bus's 248 delay cells and the F1 enables' 21.9 ps were not tuned
  further, since neither has a target in this release.
* No ECO was tried on the derivative's spares.
* Scan patterns must be generated from the derivative's own netlist, since
  the chains are stitched by location.
