Hold recovery trials at routing
===============================

Release 1.1 carries 5,351 hold cells among its 59,776 placed cells. These
trials looked for their causes and judged each fix at the routed layout, with
``make clock-report`` (hold cells by class) and the route stage's own timing.
Every trial ran the whole layout flow from the same synthesized netlist
(release 1.0's RTL) in a folder of its own, with 4 threads, which takes about
two minutes. Trial ``base`` is release 1.1's flow and gave release 1.1's layout
again, cell for cell. The scripts of the last trial are those of commit
``a6de4f6``.

What the hold cells were for
----------------------------

We timed the route stage's state just before its first hold repair and
grouped the ends that missed the 10 ps margin by launch and capture gate. Of
1,014 such ends, 653 were the fill bus into the F1 registers, and the 606 of
them on ``fill_ops`` were short by 42 ps on average. The other classes were short by a few ps at a few hundred ends. Yet
the repair put 4,512 cells there, and the fill bus alone took 2,152.

Two things inflated the count:

* On the global routes the clock tree read up to 30 ps later at FF than once
  extracted, and unevenly. For ``fill_ops[100]`` the F1 register's clock
  arrived at 272.3 ps (late) against 241.7 ps on the extracted routes, so the
  repair saw a shortfall of 39.3 ps and inserted 86 ps of delay cells. On the
  extracted routes the path was short by 14.8 ps.
* The routed repairs padded ends that met the margin, for coupling that
  sign-off does not time (704 and 190 ends by the repair's own report, 810
  cells; ``tools/log_excerpts.rst``).

The fill bus itself is short because its budget counts from the mean clock
arrival and its clock paths share nothing with the reference register's. At
FF, the reference arrives early at 0.95 x 231 ps and the F1 register late at
1.05 x 231 ps, 23 ps apart, and with 8 ps of uncertainty and about 7 ps of
hold time it needs 38 ps against the 16 ps that the port buffer and wire give.

The sign-off reads hold differently from the flow
-------------------------------------------------

Before the margin could change, we compared the flow's hold at FF with
sign-off's on the same layout, end by end. On run 011's layout, with the flow's
own extraction and with sign-off's parasitics of that run loaded at FF alone,
sign-off read from 7.2 ps worse to 6.1 ps better at the 10,342 ends under
30 ps (median 0.4 ps worse). On trial ``r1`` below, whose sign-off timing was
run with ``--only slack,clocks,electrical``, it read up to 9.6 ps worse, at the
F1 to F2 copies, and within 6.7 ps at 99% of the 12,861 ends under 30 ps. The
worst hold in sign-off was +0.25 ps there (``f1_ops[281]`` to ``f2_ops[281]``),
against the flow's 8.1 ps margin. The margin therefore rose to 12 ps.

Trials
------

Hold cells by class are from ``make clock-report`` on each trial's routed
layout. Setup and hold are the route stage's own figures at SS and FF, not
sign-off's. The design area includes the macros.

.. list-table::
   :header-rows: 1
   :widths: 10 34 7 7 7 7 8 8 6 6

   * - Trial
     - Change against release 1.1
     - Hold cells
     - Input ports
     - Between branches
     - Others
     - Cells
     - Design area (um2)
     - Setup (ps)
     - Hold (ps)
   * - base
     - none
     - 5,351
     - 2,409
     - 2,772
     - 170
     - 59,776
     - 28,362
     - +54.2
     - +13.9
   * - hb34
     - HB3xp67 and HB4xp67 the only delay cells
     - 4,737
     - 2,047
     - 2,539
     - 151
     - 59,164
     - 28,385
     - +64.5
     - +13.7
   * - offA
     - F1 registers at -50 ps
     - 5,350
     - 867
     - 4,035
     - 448
     - 59,248
     - 28,346
     - +58.9
     - +12.4
   * - offB
     - F1 and F2 registers at -50 ps
     - 5,713
     - 1,395
     - 3,284
     - 1,034
     - 59,802
     - 28,329
     - +93.9
     - +12.0
   * - r1
     - hold repaired only on extracted routes, margin 8 ps, no padding of met
       ends
     - 1,217
     - 1,016
     - 184
     - 17
     - 55,643
     - 28,094
     - +63.6
     - +8.1
   * - r2
     - r1 and F1 at -50 ps
     - 1,122
     - 691
     - 412
     - 19
     - 55,022
     - 28,069
     - +60.0
     - +8.1
   * - r3
     - r1 and F1 at -70 ps
     - 983
     - 398
     - 563
     - 22
     - 55,036
     - 28,017
     - +28.3
     - +8.0
   * - r4
     - r1, F1 at -60 ps and F2 at -30 ps
     - 1,303
     - 645
     - 633
     - 25
     - 55,366
     - 28,054
     - +74.1
     - +8.0
   * - r5
     - r1, F1 at -70 ps and F2 at -20 ps
     - 1,342
     - 615
     - 709
     - 18
     - 55,273
     - 28,065
     - +45.7
     - +7.6
   * - m2
     - r3 with a 12 ps margin
     - 1,418
     - 677
     - 705
     - 36
     - 55,470
     - 28,044
     - +23.7
     - +12.1
   * - m3
     - m2 with F1 at -90 ps, the scripts of ``d540539``
     - 1,026
     - 50
     - 941
     - 35
     - 55,163
     - 28,031
     - +51.0
     - +12.1
   * - m4
     - m3 and F2 at -20 ps
     - 1,014
     - 51
     - 938
     - 25
     - 55,231
     - 28,038
     - +57.1
     - +12.1
   * - m5
     - m2 with F1 at -80 ps
     - 1,297
     - 675
     - 594
     - 28
     - 55,328
     - 28,050
     - +34.0
     - +11.8
   * - m6
     - m3 with the constraints read again after the extracted parasitics,
       before hold repair, the scripts of ``a6de4f6``
     - 1,040
     - 65
     - 940
     - 35
     - 55,176
     - 28,032
     - +63.7
     - +12.1

The offsets are asked of the tree builder as pin latencies at SS, and it builds
them as skew while it balances the rest. Under the old repair (offA, offB) the
offset moved cells from the ports to the paths between branches and to the
outputs, because the builder spread the other branches by up to 73 ps at SS.
Hold repaired on the extracted routes alone (r1) cut the count by three
quarters, and the fill bus was then the one large class left (922 cells).

The offset that the builder gives is not monotonic in what it is asked. At
-70 ps the F1 registers came out at 309 ps (SS mean), at -80 ps at 332 ps, and
at -90 ps at 312 ps, against register branches from 395 to 431 ps. With the
12 ps margin, -70 and -80 each left 593 cells on ``fill_ops``, and -90 left
none, because there the fill bus meets hold by about 24 ps without a cell. An
early F2 as well (m4) only moved cells from F1 to F2 into the packer's later
stages, so it was left out.

The F1 to F2 copies then carry the offset: F1 launches about 55 ps (FF) ahead
of F2, and the 608 copies took 587 cells. Every copy brings 41 ps of
clock-to-output that a port does not, so this costs fewer cells than the fill
bus did (1,026 against 1,418 in all).

The reference register moves with the parasitics
------------------------------------------------

A budget that counts from the mean arrival is bound to the register whose clock
arrives nearest the mean, which the constraints pick when they are read. The
route stage read them before any wire was priced, and sign-off reads them after
its extraction. On m3's layout the two picked different registers, and the flow
read hold at ``fetch_addr[7]`` 6.2 ps better than it would with sign-off's pick
on the same parasitics. We ran sign-off's timing (``--only slack``) on m3 and
timed its extraction at FF alone, parasitics first, which gave sign-off's worst
hold to 0.03 ps (+3.0 ps at ``scan_in[13]``). Against that, the flow's reading
at the 13,334 ends under 30 ps was up to 11.7 ps better (1% of ends by more
than 7.5 ps). With the flow's own parasitics read before the constraints, the
difference fell to at most 7.9 ps, at the F1 to F2 copies (1% by more than
4.7 ps, median 0.5 ps), which the 12 ps margin covers. Trial m6 reads the
constraints again after the extracted parasitics. Its layout is m3's up to the
hold repair, and sign-off's timing (``--only slack``) gave +8.1 ps of hold at
FF (``f1_ops[570]`` to ``f2_ops[570]``) and +63.8 ps of setup at SS
(``op_ready`` into the skid gate's enable).

What followed
-------------

Commit ``d540539`` builds the F1 registers 90 ps early at SS, repairs hold only
on the extracted routes to a 12 ps margin without padding met ends, and commit
``c204b59`` lists the F1 registers as offset registers in the sign-off
configurations. Commit ``a6de4f6`` takes the port budgets' reference again on
the extracted routes. Its layout is trial m6, and run 013 signs it off.

Not tried: a hand-built trunk that would share the clock paths of the gate
pairs that exchange data further down. The large pairs left cross region
gates (F1 on the ungated trunk to F2 behind the packer gate, tag records to
the line queue, the held rows to S0), where the paths part at the gates, and
those stay.
