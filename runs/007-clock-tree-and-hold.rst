Clock tree balanced by design, and hold at its cause
====================================================

Run 006 passed sign-off with 7,096 hold cells, 11.6% of the placed cells. The
tree came from the stock tree command alone, and the SRAM gates were then moved
one level up the tree by hand. This run replaces both with a tree designed from
the gating structure, and then classes the hold cells that remain by the path
they serve. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ``cc5ace0`` and gave SIGNOFF PASS (28 passed) in 34 minutes, with the
project's own checks passing. The bench of this run is the one before the
reset and mutant work of the next commits. The layout and the timing do not
depend on it.

What changed
------------

We measured the insertion delay of every gate branch first (``make
clock-report``, tables in ``runs/007/``). In run 006 the register branches
spread over 48 ps at SS, and the SRAM clocks came 10 to 85 ps ahead of them,
unevenly, because the hand-made lift moved each gate by one whole tree level.
The tree is now built in four steps.

- Every leaf gate is placed at the centroid of its sinks before the tree is
  built, so that each SRAM gate sits beside its macro's clock pin and each
  register gate in the middle of its bank.
- The three region gates stand side by side at the centroid of all clock
  sinks. The trunk up to them is common to every region, so a path between
  regions is credited for it in reconvergence pessimism.
- The macro clock pins get a pin latency of -70 ps, which the tree builder
  turns into skew on purpose and then removes. This is the architecture's plan
  for the 50 ps hold of about 2,200 macro inputs, and replaces the lift.
- The tree uses LVT buffers, which keep the register branches at 399 to
  418 ps at SS. The same tree with RVT buffers reached 455 to 517 ps in a
  trial. The 5% derate applies to every clock
  path that two registers do not share, so a shorter tree costs fewer hold
  cells between branches and at the ports.

After global routing the tree is evened out again (the step
``balance_clock_tree``, with a 20 ps bound), because in a trial the branches
that the builder had left within 17 ps lay 39 ps apart at SS once routed. Setup is repaired to a 20 ps margin, since the later hold
cells and routing take some of it. Several tries were judged at routing
before this one. A 20 ps bound on the tree builder's own skew, or the macro
offset without LVT buffers, made the tree 80 to 200 ps longer and left more
hold cells (8,900 and 7,400).

Results
-------

.. list-table:: Before and after, hold cells from ``make clock-report`` on the routed layout, slack from sign-off
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Run 006
     - Run 007
   * - hold cells at input ports
     - 2,487
     - 2,409
   * - hold cells at SRAM inputs
     - 954
     - 44
   * - hold cells at scan inputs
     - 193
     - 75
   * - hold cells between gate branches
     - 3,034
     - 2,772
   * - hold cells within one branch
     - 28
     - 48
   * - hold cells at output ports
     - 400
     - 3
   * - hold cells in all
     - 7,096
     - 5,351
   * - placed cells
     - 61,130
     - 59,776
   * - register branch means at SS (ps)
     - 407.2 to 455.2
     - 399.1 to 417.7
   * - register branch means at FF (ps)
     - 219.9 to 253.0
     - 228.6 to 242.1
   * - SRAM clock pins at SS (ps)
     - 369.9 to 398.1
     - 329.0 to 342.9
   * - SRAM clock pins at FF (ps)
     - 197.0 to 214.6
     - 186.4 to 198.5
   * - ``ring_clk`` sinks at SS (ps)
     - 164.8 to 180.8
     - 183.6 to 187.1
   * - setup WNS func SS / TT / FF (ps)
     - +50.5 / +201.3 / +277.0
     - +63.3 / +202.3 / +277.9
   * - setup WNS shift SS / TT / FF (ps)
     - +546.5 / +707.5 / +796.9
     - +552.7 / +715.6 / +804.8
   * - hold WNS, both modes, SS / TT / FF (ps)
     - +25.7 / +17.6 / +5.6
     - +34.5 / +21.5 / +13.7
   * - port register skew at SS (ps)
     - 23.0
     - 18.4
   * - power on ``test=workload`` at TT (mW)
     - 62.5
     - 62.7
   * - idle ratio, TT / SS
     - 7.2% / 8.4%
     - 7.3% / 8.6%
   * - static drop ``VDD`` / ``VSS`` / ``VDD_SENSOR``
     - 1.25% / 1.39% / 0.10%
     - 1.05% / 1.04% / 0.10%

Global routing left no overflow on real tracks (21 edges over the adjusted
capacity, all with free tracks), and the router finished with no violation.
The branch arrivals are nominal (no derate). The full table of each gate
branch, with minimum, mean and maximum at SS and FF, is in
``runs/007/before_8_route_branches.txt`` and ``after_8_route_branches.txt``.
Of the 69 register branches, the means now lie within 18.6 ps at SS and
13.5 ps at FF (48.0 and 33.1 ps before), and the 24 SRAM clocks 57 to 89 ps
ahead at SS and about 40 ps ahead at FF.

What holds each class that remains
----------------------------------

The paths below are from ``runs/007/after_8_route_hold.txt`` and its path
reports, timed at FF as hold repair times them.

*Between gate branches (2,772).* The gate pairs with the most sinks are F1 to
F2 in the packer (478), a tag record's rows to the line queue's held rows
(450 and 176) and the held rows back to S0 (211). All are register-to-register
copies across two gates, whose clock paths part at the region gates or just
behind them. In a typical path (``skid_ops[33]`` to ``output_ops[33]`` of lane
7, 25.5 ps with its one delay cell) the launch clock arrives at 216.1 ps early
and the capture clock at 252.1 ps late. Reconvergence credit gives back only
16.5 ps of that, because the two paths share nothing below the output region
gate. The remaining 19.5 ps of skew, 8 ps of uncertainty and 7.5 ps of hold
time come to 35 ps against 46.6 ps of clock-to-output and logic, which is
under the 10 ps margin of the first hold repair. The difference in arrival is
mostly the 5% derate on about 140 ps of unshared clock path each way, so
balancing the branch means further would not remove it. Only a tree that
shares its paths down to the gates of registers that talk to each other would,
and the region gating of the architecture puts a gate between them.

*Input ports (2,409, 2,152 of them on* ``fill_ops`` *).* The budgets keep
``-min 0`` against the register clocked nearest the mean arrival. In the worst
case (``scan_in[10]`` to a pseudo-LRU flop, 22.8 ps with its cell) that
reference arrives at 214.2 ps early, while the capturing flop's clock arrives
at 243.5 ps late: 29.3 ps, of which about 23 ps is the 5% derate each way on
the whole insertion delay, for which a port path gets no reconvergence credit.
With 8 ps of uncertainty and 9.2 ps of hold time the flop asks for 46.5 ps,
and the port buffer and its wire give about 18 ps. The 608 bits of
``fill_ops`` took 2,152 delay cells, about 3.5 a bit, and the class stays while
the budgets count from the mean arrival.

*SRAM inputs (44).* The worst of the remaining cells is on the write data of
tag bank 0 (``s0_row[178]`` to ``wd_in``, 33.2 ps with its cell). The 70 ps
offset covers the other macro inputs, and a larger one was not tried, since it
takes setup from the writes into the macros.

*Scan inputs (75).* Chain hops between neighbouring flops of different
branches, as between gate branches above.

Worst paths by class
--------------------

``make path-report`` read the sign-off run's own inputs for each mode and
corner and reported the worst path of each class (``runs/007/worst_paths.txt``,
depth in cells after the launching arc, wire as a share of the data path
delay).

.. code-block:: text

   func SS setup                      slack    data   wire depth
   T0 S0 to S1, tag banks             153.4   791.0   1.8%    10
   T1 S1, tag read to S2              148.1   882.8   5.7%    11
   T2 S2 to S3                        195.0   761.9   6.5%     9
   T3 S3 to S4, data banks            288.9   570.3   6.4%     5
   T4 S4, bank read to S5             287.4   637.8   3.5%     5
   T5 S5 to S6 (crossbar)             144.7   783.4   7.6%    10
   T6 S6 to output register           530.6   448.8   0.4%     9
   SRAM read to S5                    604.8   406.9   1.6%     3
   T7 output register to op_data      192.4   295.1   2.9%     2
   fetch inputs                       163.8   154.1   9.1%     2
   fill inputs                         94.2   131.9   7.7%     3
   op_ready input                      63.3   325.5   1.0%     9
   ring_in inputs                    2274.0   621.7   2.8%    13
   crossing core_clk to ring_clk      848.3   146.5   0.8%     1
   crossing ring_clk to core_clk      552.7   458.3   1.0%     5
   sensor CTRL inputs                 579.5   238.1   2.1%     2
   sensor READING outputs             525.4   450.8   0.4%     3

   func FF hold                       slack    data   wire depth
   T0 S0 to S1, tag banks              20.2    65.6  14.5%     1
   T3 S3 to S4, data banks             27.9    65.4  11.5%     1
   T5 S5 to S6 (crossbar)              23.1    66.7   3.6%     1
   T6 S6 to output register            19.2    46.7   0.4%     1
   T7 output register to op_data       47.9    60.6   0.7%     2
   fill inputs                         35.1    60.8   9.4%     3
   sensor CTRL inputs                  35.2    81.4   3.1%     2
   sensor READING outputs              26.9    60.6   2.3%     2

   shift FF hold                      slack    data   wire depth
   scan_in to first flop               24.5    65.9  12.3%     3
   chain flop to flop                  13.7    28.9   1.0%     0
   last flop to scan_out               65.5    73.0   4.9%     1

The worst setup path of the block is now ``op_ready`` into the skid buffer's
count (+63.3 ps), which has the longest input budget (520 ps). The sensor's
``CTRL`` pins have +579.5 ps of setup at SS and +35.2 ps of hold at FF against
the sensor's own 150 ps and 30 ps, and its ``READING`` outputs reach their
capture registers with +525.4 ps at SS and +26.9 ps at FF. Startpoints and
endpoints of every row are in ``runs/007/worst_paths.txt``.

What was not checked
--------------------

The hold classes are counted at FF with ``scan_en`` free, as the repair sees
them. The SS and TT hold paths were not classed. Timing that touches the SRAMs
rests on their typical-only views derated by 10% and is an estimate.
