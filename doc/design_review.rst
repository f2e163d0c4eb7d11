============================
Micro-op cache design review
============================

Each row gives a failing case that was found by working it through the design by
hand, its severity, the fix or the reason why none was needed, and the run that
covers it. Rows 1 to 7 come from the review of the plan, rows 8 to 12 from the
review of the pipeline, install and flush rules that the specification adds,
rows 13 to 23 from the review of the cache-disable bit, held on the changed
specification before the change was written (release 1.1), and rows 24 to 28
from the review of release 1.2's clock tree and hold plan (specification,
section Clock tree), held on a trial layout of the planned scripts before the
release run. Rows 29 to 33 come from release 1.3: a run of the bench at the
next speed grade's core period of 0.9375 ns, and the three faults of the
sign-off command's mutants check that the bench did not catch, with the bench's
known gap on the cycle of a ring write, and row 34 from the comparison of
run 015's hand-off views with release 1.2's. Rows 35 and 36 come from the
plan's section on the 1.0667 GHz grade, and rows 37 to 43 from the review of
that grade, held on the plan's section and a draft of the specification's
section Speed grade 2.0 with the first trial layouts. The review was given
the proposed RTL change, which was committed while the review ran, and the
findings came in before the release run. Rows 44 to 53 come from the review
of release 2.1's spare cells, held on the plan's section and a draft of the
specification's section Spare cells with the trial layout of run 023, before
the release run. The review built each of the section's example fixes from
the nearest cluster in a copy of the routed trial database and timed the
changed paths at SS on placement estimates. Rows 54 to 63 come from the review
of ECO 2, the saturating STATUS counters, held on the plan's section, the
specification and a plan of the fix with its spares, cut and joined nets, wire
lengths and timing from a trial of the layout stage (run 027), before the
release run. The review worked every count and event near the top through the
plan's gates, with a small model of them. Rows 64 to 68 come from the review of
release 2.3's tree, hold and spare plan, held on the specification's sections
Tree and hold from release 2.3 and Places with the first trial layout of the
plan, before the release run. Rows 69 to 73 come from release 2.4's
short-outline derivative: rows 69 and 70 from a review of the derivative's
settings and scripts with its first trial layout (run 033), and rows 71 to 73
from the review of the plan's section on the derivative, whose corrections the
specification's section Short outline takes. A ``test=`` entry is a run of the
testbench. A ``make`` entry is one of the project's own checks, and the others
are sign-off runs.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Lookups of 0x1000 (set 0) and 0x1020 (set 1), which share a tag, run
       back to back, and ``op_ready`` is low for one cycle while the first is in
       T1. The frozen tag stage read again from S0, which held set 1, and
       returned the ops of 0x1020 as a hit. The bank stage failed the same way.
     - high
     - Each macro has its own clock gate, opened only in a cycle that starts an
       access. A frozen stage gets no edge and ``rd_out`` keeps the pending
       read.
     - ``test=stall``
   * - 2
     - Sixteen blocks of one group each needed 32 slots for probes and writes
       in 32 cycles. ``fill_ready`` fell to about 0.53 groups per cycle and
       ``fetch_ready`` stayed low.
     - high
     - A lookup miss leaves a miss record with both tag rows, and a line with a
       record needs only its write slot. ``fill_ready`` is low only in reset,
       and a line that closes with the queue full is dropped and counted.
     - ``test=fill``
   * - 3
     - Blocks A (two groups) and B (one group) of set 0, filled back to back,
       both read the PLRU before A's install and got way 0, and B evicted A. A
       block filled twice during its first install landed in two ways, and an
       OR-encoded hit way merged ways 2 and 5 into way 7.
     - high
     - Lines of one set wait until the earlier install has passed T2. A line
       whose address matches a queued or installing line is dropped. The hit
       way is priority-encoded.
     - ``test=sameset``
   * - 4
     - In a warm idle cache, a ring write of the flush command or of
       SENSOR_CTRL reached registers behind a closed region gate and was lost.
       A read of the reading returned a stale value, and a core reset cleared
       nothing, after which lookups hit old lines.
     - high
     - The region gate enables include the synchronized core reset, the flush
       pulse and a pending ring access. The sensor's registers and the core
       side of the crossing are on the ungated branch.
     - ``test=ring_flush``, ``test=idle`` (also on the netlist), and the
       region clock check on both runs (``make check-region-clocks``)
   * - 5
     - A ring reset cleared the request word after the core's first
       synchronizer stage had seen the request, and the core wrote a value that
       was never issued. A core reset during a ring read corrupted the reading
       in the same way.
     - medium
     - The held words have no reset, and reset clears only requests,
       acknowledges and state. The ring side loads its word only while its
       request and acknowledge are low. After a core reset the core side
       ignores requests for 15 core cycles, so that it cannot reload the
       read-data word while the ring side may still take it on an acknowledge
       that the reset cut short.
     - ``test=ring_resets``, ``test=resets``
   * - 6
     - The kit's SRAM views charge 1.345 pJ per clock edge with no enable
       condition. That is 2.7 mW for each macro clocked every cycle, 65 mW for
       24 macros against the 48 mW assumed, and sign-off adds the 2 mW per
       macro on top.
     - medium
     - Macros are clocked only when accessed, and sign-off reads build-time
       copies of the SRAM views without their power groups.
     - static drop per net on ``VDD``, ``VSS`` and ``VDD_SENSOR``
   * - 7
     - With ``READING`` at 250 ps in all views, hold at the capture registers
       was checked against about 237 ps. An output that changes 20 ps after
       ``CLK``, with the capture clock 50 ps late, fails hold while timing
       reported about +170 ps.
     - medium
     - The earliest change is taken at the clock edge. Every corner's view
       gives the 250 ps valid time, which setup takes, and the constraints
       derate the arc's early delay to 0 for hold.
     - setup and hold at SS and FF on the ``READING`` capture registers
   * - 8
     - A lookup one slot ahead of an install write of its set missed and
       recorded rows read before the write. A later line that used the record
       wrote back the old tag of the installed way, whose valid bit stayed
       set, and the evicted block then hit on the new line's data.
     - high
     - Miss records are patched when the install write is in T2, by which time
       the record of a lookup one slot ahead is written. A line of the same set
       takes its rows only after that write has passed T2.
     - ``test=sameset``
   * - 9
     - Lines in the packer or the pipeline when a flush took effect were
       installed after it, and lookups after the flush hit blocks filled
       before it.
     - high
     - The flush drops open and queued lines, ignores the rest of an open block
       until the next ``fill_start``, and cancels install writes that have not
       set their valid bit.
     - ``test=ring_flush``
   * - 10
     - The first lookup or fill group after idle arrived while its region gate
       was still closed, because the enable came from registers. Its input
       register got no edge and the transfer was lost.
     - high
     - The port input registers are on the ungated trunk behind their own
       gates, enabled by the transfer of the same cycle.
     - ``test=idle`` (also on the netlist), ``test=resets`` and both
       ``test=random`` runs (first access after each reset)
   * - 11
     - With the decoders filling without pause, install slots could take every
       slot and keep lookups out.
     - medium
     - No change was needed. A head spends at least one cycle in NEW or
       PROBING between grants, so grants are never in consecutive cycles and
       lookups get at least every other slot.
     - ``test=fill_lookup``
   * - 12
     - A miss record of a block outlived the block's install. A second fill of
       the block matched it, skipped the probe and installed the block in a
       second way.
     - medium
     - An install write in T2 deletes each record with the same address. The
       second line then probes, hits and is dropped.
     - ``test=sameset``
   * - 13
     - A set full of valid lines, its PLRU victim way 0, and a head in
       HAVE_ROWS when DISABLE is written in cycle w. The grant for w+1 was
       computed from DISABLE at 0, so a write granted in w+1 evicted way 0,
       a line installed before DISABLE was set.
     - high
     - The grant register takes the value that DISABLE will have, so the
       last grant falls in w. A write granted in w or earlier is already in
       the pipeline and completes, which the specification states.
     - ``test=ring_flush`` (sets stepped against install slots),
       ``test=stall``
   * - 14
     - A lookup of a valid block while DISABLE is 1 sent hit 0 to S2 with the
       way's count, and the documents did not say that the result then has
       count 0 and zero ops.
     - high
     - The later stages already pass the count and the ops only for a hit.
       The specification now says so in the effects of DISABLE.
     - ``test=ring_flush``, ``test=random +seed=1``, ``test=random +seed=2``
   * - 15
     - The documents said both that every miss writes a record and that a
       disabled lookup writes one only for an absent block. Under the first
       reading a record of a valid block let a later line of that block skip
       its probe and land in a second way.
     - medium
     - The compare is not masked. A record is written only when no valid way
       matches, and probes see the true result, as the pipeline table and the
       section Miss records now state.
     - ``test=ring_flush``, ``test=stall``
   * - 16
     - With two lines waiting when DISABLE is set, every closing line counted
       as ``drop_full``, and with the queue empty none did, so STATUS after a
       disabled period depended on the queue at w.
     - medium
     - The rule order was kept and the counts are stated. Moving the DISABLE
       rule ahead of rules 3 and 4 would change the enables of two 8-bit
       counters in the ECO, for a difference that shows only while lines
       from before the set wait.
     - ``test=stall`` (lines held by a stall), ``test=ring_flush`` (queue
       empty)
   * - 17
     - Older rows of the interface's table of requests that meet were no
       longer true once DISABLE could change between two lookups or two fills.
     - medium
     - The table states that rows which do not name DISABLE assume it stays
       0, and the row on two lookups of one block names a change of DISABLE.
     - ``test=random +seed=1``, ``test=random +seed=2``
   * - 18
     - DISABLE at 1 with a line waiting in the queue keeps the packer's region
       enable high, so its clock runs in idle, against the statement that no
       region clock runs in idle.
     - medium
     - None in the ECO. The specification states the exception, and that a
       write of 0x3 empties the queue and avoids it. Priced from the idle
       dump with that region's clock tree toggling, the state stays within the
       limit (9.2% at TT, 10.5% at SS, an estimate, in release 1.1; 6.4% and
       8.4% in release 1.3, run 016).
     - ``make check-idle-disabled`` (``make eco1-idle-disabled`` up to
       release 1.2)
   * - 19
     - The probe column of the pipeline table could be read as masked by
       DISABLE, so that a probe of a valid block missed and the line landed
       in a second way after the clear.
     - low
     - The table says that DISABLE does not mask the probe's compare.
     - ``test=ring_flush`` (probe in T1 at the set)
   * - 20
     - DISABLE at 1 and the interface's flush example word 0x1: bit 1 of that
       word is 0, so the write also clears DISABLE, while the documents said
       that a flush leaves DISABLE unchanged.
     - low
     - Both documents state that every CACHE_CTRL write loads DISABLE from
       bit 1, so 0x1 flushes and enables and 0x3 flushes and disables.
     - ``test=ring_flush`` (0x1 and 0x3 in turn)
   * - 21
     - A lookup stalled in S1 across cycles w and w+1 fell under both the
       rule for T1 in w and the rule for T1 in w+1.
     - low
     - The rules name the cycle in which T1 ends.
     - ``test=stall`` (sets and clears under back-pressure, which does not
       force a stall across w)
   * - 22
     - A line queued before the set whose write was granted in w+1 was
       installed while DISABLE was 1, against the statements that queued
       lines wait and that no line is installed.
     - low
     - With the grant fixed (row 13) the statements name the writes granted
       in w or earlier, which install at once, and the lines that a probe
       drops after the clear.
     - ``test=ring_flush``
   * - 23
     - A write of 0x3 caught by both resets, and the test plan, did not say
       what happens to DISABLE.
     - low
     - The row on both resets names DISABLE and a repeated flush, and the
       test plan lists the DISABLE cases of each run.
     - ``test=resets``, ``test=ring_resets``

   * - 24
     - The route stage took the port budgets' reference register and the mean
       arrival before any wire was priced, and sign-off takes them from the
       extracted routes. On the same parasitics at FF the flow read 12.3 ps at
       ``fetch_addr[7]`` and 14.9 ps at ``op_ready`` where sign-off's reading
       gave 4.6 and 4.7 ps. With sign-off's own extraction on top, the F1 to
       F2 copies were predicted at +2.0 to -1.1 ps against the 12 ps margin.
     - high
     - The route stage reads the constraints again once the extracted
       parasitics are in, before hold is repaired, and so does the clock
       report. On the trial layout, sign-off then read at most 7.9 ps worse
       than the flow at any end under 30 ps (the F1 to F2 copies), inside
       the 12 ps margin.
     - run 012 (comparison), run 013 ``hold/func/FF``, ``hold/shift/FF``
   * - 25
     - The tree builder raised the F1 gate itself up the trunk, so
       ``fill_valid`` into the gate's enable became the worst setup path at SS
       (51.0 ps in the flow, 63.4 ps in sign-off's reading, from 88.9 ps).
       The specification's 314 ps and the sign-off reason's 340 ps named one
       data bit, and the worst data bit had 170.6 ps.
     - medium
     - No layout change, since the check keeps more slack than release 1.1's
       worst path. The specification and the sign-off reason name the gate
       enable check and the worst data bit with their slack.
     - run 013 ``setup/func/SS``, ``make path-report``
   * - 26
     - The integration notes still said that every register is clocked within
       52 ps of the mean, while the F1 registers are up to 99.8 ps ahead at SS.
       The models' hold at every input rose by 24 to 50 ps and the fill setup
       by 26 ps, and the lowest insertion delay is now an F1 register, not an
       SRAM clock pin.
     - high
     - The notes take the models' figures and the insertion delays from run
       013's read-back, name the F1 registers and their offset, and list
       every model change in the release 1.2 section.
     - ``make check-views`` in run 013
   * - 27
     - The 12 ps margin cited a run with no record, measured on a trial
       without the F1 offset.
     - medium
     - The run record holds the comparison on the planned layout as well as
       on that trial.
     - run 012
   * - 28
     - Figures in the specification's hold table did not match the layout:
       24 ps spare on the fill bus against 17.2 ps, a branch skew of 10 ps
       where its own sum gives 12 ps, F1 45 ps ahead at FF against 48.5 ps on
       average, and the flow's reference arrival quoted as sign-off's.
     - low
     - The table and text take their figures from run 013.
     - run 013
   * - 29
     - With the core clock at 0.9375 ns (a ring period of 5.33 core cycles)
       ``test=ring_flush`` failed its own stimulus check, ``DISABLE writes met
       only install contexts 1110111``, because its writes were timed by
       waits that suited one ratio of the two clocks. Every other run passed.
     - medium
     - The run aims each flush and DISABLE write from the last edges of both
       clocks and holds its traffic back until the cycle that the write will
       be performed in, so every context is met in 3 to 16 of 16 rounds at
       either period. The random runs go on until each event kind has met
       DISABLE at 0 and at 1, the ring pin of an overlapping reset falls at
       the next ring edge, and the reset sweeps of ``test=ring_resets`` span
       12 ring cycles. ``make bench-fast`` runs all twelve runs at 0.9375 ns
       in CI and in ``make signoff``.
     - ``make bench-fast``, sign-off ``bench`` (run 015). Since release 2.0
       sign-off's ``bench`` runs at 0.9375 ns and ``make bench-960`` at
       1.041667 ns
   * - 30
     - The bench let every CACHE_CTRL write fall anywhere in a 40-cycle
       window, so a DISABLE that took effect one core cycle late, or early,
       passed every run that did not also meet a flush in the same word.
     - medium
     - The bench takes the ring edge that raises the request from its own
       clock and frame timing, and a surviving model copy must have performed
       the write in the cycle that section Ring crossing gives for a
       simulation without delays. DISABLE a cycle late or early now fails
       five runs at either period with ``CACHE_CTRL write performed in
       cycle``.
     - ``make bench-fast-selftest``, ``make bench-960-selftest`` since
       release 2.0 (``tests/cases/sensor_if_disable_late.v``,
       ``sensor_if_disable_early.v``)
   * - 31
     - A core reset that misses the PLRU tree of one set (the sign-off
       command's mutant 29) passed every run. No port can show it, because a
       tree is read only once all eight ways of its set have been installed
       since the reset, and those touches rewrite all seven nodes.
     - low
     - ``make check-plru-reset``, a module beside the bench, reads all 64
       trees through each core reset in ``test=resets`` and both random runs,
       and fails unless every tree is zero and some tree held ones before a
       reset. The specification gives the argument.
     - ``make check-plru-reset``, ``make check-selftest``
   * - 32
     - The ring term of the packer and lookup clock enables inverted (mutant
       93) passed every run, since no register behind those gates needs it.
       The region clock check passed on edges that other terms gave during a
       ring access.
     - low
     - The region clock check also fails unless some packer or lookup edge
       comes from the ring term alone, and its case was rebuilt from the
       sensor interface with DISABLE. It fails on the term inverted, stuck at
       0 and stuck at 1.
     - ``make check-region-clocks``, ``make check-selftest``
   * - 33
     - Mutant 17, the high half of op 1's immediate compared with field 1
       without the added one in landing option 1, stayed undecided in the
       sign-off command's proof and counts as a survivor.
     - low
     - Option 1 is taken only when op 0 is wide, and its position is then at
       least 2, so the compare is false either way. ``make prove-fault-17``
       proves the changed module equal to ``fill_occupancy`` with every
       input free, and fails on the same change in option 0, which ten runs
       catch. The RTL stays as it is.
     - ``make prove-fault-17``, ``make prove-fault-17-selftest``
   * - 34
     - Laid out with release 1.2's pin step, the folded netlist got 752 of
       its 1,989 pins at other places (run 015), because the pin placer
       assigns the pins of a group afresh for each netlist. The chip's routes
       to the block would have had to move, and the read-back compared the
       pins only with the views of the same run.
     - high
     - The pin step places every pin from a frozen list, release 1.2's pin
       order (``flow/uop_cache.pins``), and the global placer takes the pins
       in from its first pass. ``make check-views`` reads the abstract's pins
       against that list.
     - ``make check-views-frozen-pins`` (run 016), which fails on run 015's
       views
   * - 35
     - At 937.5 ps the enable of the F1 gate from ``fill_valid`` loses the
       104.2 ps that the period takes. Release 1.3's +50.8 ps projects to
       -53.4 ps, and run 018 (release 1.3's RTL laid out at the new period)
       missed by 23.1 ps, with the gate's clock pin 300 ps ahead of the
       reference register.
     - high
     - The F1 gate is split at the clock tree stage into copies of at most
       48 registers at their centroid, and it opens on ``fill_valid`` alone
       (specification, section Speed grade 2.0). No exception or budget
       changes.
     - sign-off ``slack``, ``make path-report`` class fill inputs, +37.4 ps
       (run 021)
   * - 36
     - ``op_ready`` to the output lane gates projects from +117.4 ps to
       +13.2 ps at 937.5 ps.
     - medium
     - None needed in the end. Run 018 kept 52.1 ps after repair at the new
       period. The lane gates are split too, which gave the time back in the
       enable's fan-out (row 39).
     - ``make path-report`` class op_ready input, +43.3 ps (run 021)
   * - 37
     - The split alone leaves the F1 enable at +7.4 ps. The gate's clock pin
       moves about 88 ps later, but the enable to 14 copies along 212 um of
       edge costs 63 ps more and the later tree moves the reference by 26 ps.
       The draft's sum implied about 95 ps.
     - high
     - The enable drops the AND with ``fill_ready``, and the specification
       gives the three terms of the sum.
     - sign-off ``slack`` (run 021), trials in run 019
   * - 38
     - The copies spread the F1 arrivals at FF by up to 16 ps and shrink the
       F1 lead over the reference. The fill bus then meets hold within 1.8 ps
       of the repair margin, and in trial layouts 98 to 295 ``fill_ops`` bits
       took delay cells.
     - medium
     - A larger F1 offset (-95 and -100 ps) moved the cells to the F1 to F2
       copies and cost the enable 10 to 23 ps, so the offset stays at -90 ps.
       The release layout needs no cell on the fill bus. The margin is listed
       as a weakness and the F1 offset's reason no longer claims it.
     - ``make clock-report`` hold cells by port (run 021),
       ``runs/018-grade-2.0-trials.rst``
   * - 39
     - Splitting the output lane gates buys nothing on ``op_ready`` (43 to 60
       ps across the trials against 52.1 ps unsplit), adds 48 clock gates and
       adds hold cells on scan hops between the copies.
     - medium
     - Kept, because the layout with both splits had the best F1 enable and
       the fewest hold cells of the trials, while the F1-only split lost 12.5
       ps on the enable and took 284 fill bus cells. The specification says
       that the lane split does not pay for itself on ``op_ready``.
     - ``make path-report`` (run 021), ``runs/018-grade-2.0-trials.rst``
   * - 40
     - The projection leaves the line queue's own paths at -9.4 ps besides
       the packer loop and the queue copy, and the split layouts keep less on
       the loop (50 to 66 ps) than run 018 (78.8 ps).
     - low
     - The specification lists all four projected failures and quotes the
       release layout's own figures.
     - ``make path-report`` classes F2 packer loop, F2 to line queue, line
       queue (run 021)
   * - 41
     - Subtracting 104.2 ps from every class is wrong for the ring's own
       paths (``ring_in`` at 2,325.8 ps) and for hold.
     - low
     - The projection covers ``core_clk`` setup classes, the crossings, reset
       pins and sensor pins only.
     - specification, section Speed grade 2.0
   * - 42
     - Period figures left from 0.96 GHz: 1,011.7 ps per cycle and a 960 ps
       packer loop budget that cannot fit in 907.5 ps, the port times of
       591.7, 541.7 and 491.7 ps, the 52 ps port-register bound and the
       integration notes' 1,041.667 ps constraints.
     - low
     - The specification's Budgets and the integration notes give the 937.5
       ps figures (860 ps for the loop, 487.5, 437.5 and 387.5 ps for the
       ports, 46.9 ps for the port registers).
     - none needed, text
   * - 43
     - The idle ratio was said to keep its value at the new clock, but the 14
       F1 copies put more of the tree on the ungated trunk and the ring logic
       does not scale. The drop's scaling left out ``VSS`` and the sensor.
     - low
     - Both are measured on the release layout.
     - ``make check-idle``, ``make check-ir`` and sign-off ``ir`` (run 021)

   * - 44
     - 39 of the line queue's 47 control registers stood in pair A's bank
       channel, 36 to 52 um from the nearest cluster. A saturating enable on
       ``drop_full`` from the nearest cluster took its ``D`` slack from +74 to
       about -92 ps at SS, and a buffer on one ``D`` net to about -80 ps.
     - high
     - The line queue's control registers that the first placement puts in
       a bank channel move into a 6 x 24 um region beside a cluster. Their
       reach is 10.1 um.
     - ``make check-floorplan`` reach table, sign-off ``slack`` (run 025)
   * - 45
     - The CACHE_CTRL example needs eight cells, not five. Synthesis folded
       the write decode into other nets, the new bit needs the core reset,
       and the ``sensor_if`` registers are on chain 8, not chain 0.
     - medium
     - The specification's example rebuilds the decode, clears the bit on
       reset and names chain 8.
     - none needed, text
   * - 46
     - A new arc of ``head_state`` needs an ``ao22`` for each state bit, and
       the ``D`` logic already carries the reset and flush, so a new next
       state with a bit at 1 must keep them: five or six cells, not one to
       four. The mix has no tie-high.
     - medium
     - The specification counts the cells, says that a multiplexer in front
       of ``D`` keeps the reset and flush terms, and takes a constant 1 from
       a spare ``inv`` on the tie net.
     - none needed, text
   * - 47
     - The project's checks failed any ECO that used a spare. The scan check
       read a stitched spare flop as a spare on a chain, and the floorplan
       check failed every connected spare.
     - medium
     - A spare whose inputs leave the tie nets counts as logic, so a
       connected spare flop must be on a chain, and the floorplan check takes
       the number of connected spares in ``SPARES_USED``. The ECO's own chain
       record replaces the stitching log.
     - ``make check-scan``, ``make check-floorplan`` (run 025)
   * - 48
     - Five clusters stood 13 to 18 um from the west edge, among the F1 gate
       copies, and five at 149 to 162 um among the output lane registers,
       inside the port register bands that the 12 um strips were meant to
       keep free. The F1 enable fell from 37.4 to 23.6 ps in sign-off.
     - medium
     - The strips are 21 um on both edges. The F1 enable keeps 31.9 ps in
       the release layout, and the rest of the loss is the tree's own
       variation between layouts.
     - sign-off ``slack``, ``make path-report`` (run 025)
   * - 49
     - The text asked the ECO to repair hold after joining a spare flop to a
       branch, but fillers and decaps take every free site, so no delay cell
       can be added in metal, and the mix has none.
     - low
     - The specification says that such a hold miss is padded with a spare
       ``buf`` or ``inv`` pair. The trial's worst case lost 3.9 ps and kept
       15.2 ps.
     - none needed, text
   * - 50
     - The draft quoted the spare step's reach, from before the
       timing-driven placement, not the floorplan check's (34.0 against
       38.4 um over the area).
     - low
     - The specification quotes the floorplan check on the release layout.
     - ``make check-floorplan`` (run 025)
   * - 51
     - The floorplan check failed on the settings' area reach of 45 um,
       over the 40 um target.
     - low
     - The settings hold the specification's 30, 60 and 40 um.
     - ``make check-floorplan`` (run 025)
   * - 52
     - The draft named a missing section and left the wire delay open. A
       wire of 36 to 52 um to a cluster costs 65 to 80 ps at SS each way.
     - low
     - The specification gives the figure in section Reach.
     - none needed, text
   * - 53
     - The 580 spares include 58 tie cells, so 522 can serve a fix (0.9%).
     - low
     - The specification gives both counts.
     - none needed, text
   * - 54
     - After the fix the remaining spares lie up to 90 to 100 um from the
       line queue's and the lookup's registers, against the reach limits of
       30 and 40 um, and the plan neither ran the floorplan check with
       ``SPARES_USED`` nor listed the miss.
     - high
     - The limits hold the places of the spares as the release placed
       them. A fix uses spares, so on the ECO layout the floorplan check,
       run with ``SPARES_USED=75``, prints the reach of what is left and
       lists each kind over the limit without failing. The specification
       (section ECO 2) and the run record give the figures, and the README
       lists them as weak.
     - ``make eco2-check-floorplan`` (run 028)
   * - 55
     - No bench run reached 254 or 255, so 253 + 2, 254 + 2, a read in the
       saturating cycle and a reset at 255 were untested, and a layout
       without the bit 0 gate (254 + 2 giving 0) would pass.
     - medium
     - The plan omitted the bench patch. ``eco/bench.patch`` gives the model
       the rule and adds the saturation test at the end of ``test=dedup``,
       and ``make eco2-bench-selftest`` makes each counter wrap again and
       expects the test to fail.
     - ``test=dedup`` on the ECO level, sign-off ``bench`` and ``gatesim``,
       ``make eco2-bench-selftest`` (run 028)
   * - 56
     - Shift mode of the new gates was covered by no named check, since the
       equivalence checks hold ``scan_en`` at 0. A scan input gate built
       without its inverter would invert a chain and pass them.
     - medium
     - The ECO level's project checks run the shift simulation through all
       16 chains and the four-state simulation on the ECO's own netlist, and
       the chain trace follows each gate by its function with the scan
       enable held.
     - ``make eco2-checks`` (``check-scan``, ``check-xprop``) (run 028)
   * - 57
     - The ``xor2`` scan input gates are not constant in functional mode.
       Each passes its count bit, so its path is timed and toggles, which
       the plan's text and timing table left out.
     - medium
     - The stage times the scan inputs as well as ``D`` and ``SE`` and
       stops on a miss, and the specification says which gates toggle.
     - sign-off ``slack``, the stage's own report (run 028)
   * - 58
     - The plan justified the ``xor2`` form by count bits being 1 at
       saturation, which is false for the duplicate counter's bit 0 at 254.
       An ``xor2`` on that bit would turn 254 into 252.
     - low
     - The stage uses the ``xor2`` only where the chain is a bit that the
       term reads, which leaves out that bit 0, and the text says so.
     - sign-off ``equiv`` and ``rtl`` (run 028)
   * - 59
     - Timing covered functional setup at SS and hold at FF only, and
       compared the stage's timing with the release's sign-off figures.
     - low
     - The run record compares the two levels' sign-off runs in every mode
       and corner.
     - sign-off ``slack`` on both levels (run 028)
   * - 60
     - Long new wires on small inputs were not checked for antennas, and a
       diode cannot be added in metal.
     - medium
     - The kit has no antenna rules, so the sign-off command's antenna check
       does not apply, as for the release.
     - sign-off ``antenna`` (N/A, run 028)
   * - 61
     - The plan said M1 to M7 where the flow routes signals on M2 to M7.
     - low
     - Signals are routed on M2 to M7, and the vias to the cells' pins put
       shapes on M1 and V1 as well. The frozen check gives the layers that
       changed.
     - sign-off ``frozen`` (run 028)
   * - 62
     - The ceiling of 250 rerouted nets would pass about 95 more than the
       trial needed.
     - low
     - The ceiling is the plan's count of nets to route with room for 30
       neighbours.
     - sign-off ``goals`` (run 028)
   * - 63
     - The trials that decided the design cited no run, and "4 + 1 reset
       nets" was unexplained.
     - low
     - Run 027 records the trials. Four terms read the reset, and the bit 0
       gate of the trial read one more through its ``oa21``, which the fix
       no longer uses.
     - run 027
   * - 64
     - The leaf settings alone do not bring the tree back to release 2.0's
       848 buffers. On the trial it had 1,060, with the F1 lead costing about
       280 of them, and the mean insertion was judged on a clock report of
       an earlier layout. The F1 enable kept only 10.3 ps in the flow.
     - high
     - The trial's own report gave 417.1 ps of mean insertion, so the leaf
       settings stay. The release keeps x8 and larger above the leaves and
       lets the leaves use BUFx4 again, which gives 848 buffers, 414.0 ps
       and 32.3 ps of setup on the F1 enable in sign-off.
     - ``make clock-report``, ``make path-report``, sign-off ``slack``
       (runs 030 and 031)
   * - 65
     - The trial has 1,117 hold cells against 1,102, and the rule that the
       margin is twice the flow-to-sign-off difference was not measured; run
       025 had 5.2 ps, which would need 10.4 ps.
     - high
     - ``make hold-compare`` gave at most 4.0 ps on the trial and 4.9 ps on
       run 030, and 8.3 ps at the F1 to F2 copies on the release layout, so
       the 9 ps margin does not keep twice the difference. Both the margin
       rule and the hold cell target (1,339) are missed and stand in
       ``signoff/pending`` with their causes, and no end fails hold in
       sign-off (+3.1 ps).
     - ``make hold-compare``, ``make clock-report`` (runs 030 and 031)
   * - 66
     - A late cluster is placed before the timing-driven placement, which
       pulled the packer's close registers apart and left their middle
       register 14.9 um from any spare. The line queue's counters and
       control took two clusters a few um apart, and the ring and sensor
       group's middle register lies near the end of a bank channel.
     - high
     - Each late cluster now moves after the timing-driven placement to the
       free point nearest its group's middle register as placed, and the
       line queue is one late group. The middle registers lie 0.4 to 6.8 um
       from a spare on the trial. The ring and sensor group has the least
       room (6.8 um), and its paths run on the ring clock or keep hundreds
       of ps. No trial fix was timed on the packer's close registers.
     - ``make check-floorplan``, ``make spare-report`` (runs 030 and 031)
   * - 67
     - Nothing checked the 10 um distance that the plan gives for the late
       groups, and the spare report did not list them.
     - medium
     - The floorplan check fails where a late group's middle register is
       over 10 um from a free spare, where a late group matches no register
       and on malformed settings. Three selftest cases see it fail.
     - ``make check-floorplan``, ``make check-selftest`` (runs 030 and 031)
   * - 68
     - The trial's clock report came from an earlier layout than the
       trial's database, so the report and the database disagreed.
     - medium
     - The reports were taken again on the trial, and the run record takes
       its figures from the release run's own reports.
     - ``make clock-report`` (runs 030 and 031)
   * - 69
     - On the derivative's first trial two late groups missed their 10 um
       reach. The line queue's region of 6 x 24 um lay half in pair B's
       channel and half in the sensor's halo, so its 47 registers went into
       the channel (10.5 um from a spare). 145 of the 154 ring and sensor
       registers lay in pair B's channel below the sensor, 28.1 um from any
       place a cluster may take. The place stage logged the distances and went
       on.
     - high
     - Each late group keeps all its registers in a region of its own, at the
       free point nearest their centroid where the region overlaps no keep-out
       and no other region, with its cluster inside. The place stage stops
       where a late cluster ends beyond the reach. On the release layout the
       middle registers lie 0.7 to 6.1 um from a spare.
     - ``make check-floorplan`` (CI), ``make spare-report`` (runs 033, 034
       and 035)
   * - 70
     - The first trial's tree had 1,104 buffers (848 in the base), with leaves
       of a median 13 sinks, the fill bus took 125 delay cells and the F1
       enables kept 25.0 ps at SS. The derivative's sign-off configuration
       gave the base's reason for the F1 offset, with figures that do not
       hold for this layout. The plan's evidence, timing at placement with
       ideal clocks, could not show it.
     - medium
     - Tree trials on five placements (run record) found leaves that aim at
       50 ps and may span 50 um, with the F1 registers 95 ps early. The
       derivative's reason gives its own figures, and the run record holds the
       tree against the base's with ``make clock-report`` and ``make
       path-report`` after routing.
     - ``make clock-report``, ``make path-report``, ``make hold-compare``
       (runs 034 and 035)
   * - 71
     - Rounding the sides of a 1.25:1 outline of the base's area up to the
       grid gives 49,755 um2, more than the base's 49,744 um2.
     - low
     - The core is 3,675 sites by 918 rows, rounded down, and the floorplan
       stage stops on a die larger than the base's or a ratio more than 0.5%
       from 1.25. It was seen to stop on a die of 50,007 um2 and on a ratio of
       1.2735.
     - ``make check-floorplan`` on both levels (CI), its selftest with a core
       one site too wide (``make check-selftest LEVEL=uop_cache_short``)
   * - 72
     - The plan's count of M6 tracks over pair B took the edge instead of the
       stack's height.
     - low
     - Five positions (212.4 um) give about 3,320 tracks, and about 776 bits
       cross pair B's west stack. At global route on the first trial, 798
       nets cross it on M6 (24.1% of 3,311 tracks, 23.8% in the base), and
       the busiest column, pair A's west stack, takes 33.6%.
     - ``make band-report`` (run 033)
   * - 73
     - The plan's timing argument named a T7 growth that does not occur and
       missed that the west band loses 33 um of height while the packer's two
       binding paths stay there.
     - low
     - The first trial's west band beside the tag banks is 5,837 um2 at 42.7%
       density (7,089 um2 at 38.4% in the base), and every class at SS keeps
       its slack: the packer loop 69.5 ps (67.9 in run 031), F2 to the line
       queue 62.7 ps (56.2), T7 157.0 ps (123.1).
     - ``make band-report``, ``make path-report`` (run 033)

Corrected figures
=================

The review also corrected these figures, and the specification uses the
corrected values.

* The slot macros' centroid is at the centre of stack position 3, not at
  mid-height, and the sensor is centred on channel B at that height.
* M7 runs vertically, so buses cross pair B eastward on M6 alone, which has
  room for the about 730 bits.
* The longest T2 wire is about 180 um and the longest T5 wire about 320 um.
  Both fit their stage budgets.
* The flop count is nearer 10,500 than 9,000, which moved the planned die to
  about 174 x 278 um. The outline as built is derived from the first synthesis
  in the specification, section Floorplan.
* The 2,200 macro inputs with 50 ps of hold may need up to about 10,800 delay
  cells where skew does not cover them. These come after synthesis and are
  outside the sizing count. With the macro clocks built 70 ps early, run 007
  needed 44.
* Standard-cell idle power is estimated at about 3% of full load at the typical
  corner and about 12% with slow-corner leakage. That is close to the limit, and
  the first full pass must measure it.

The review found no fault in the skid buffer under any ``op_ready`` pattern, the
ordering of installs and lookups without bypass, the deduplication rules with
wide immediates and the 33-bit sign boundary, the area and outline, the band
widths, the pins per edge, stage timing at SS, the port budgets, the seven-cycle
hit latency, routing over the macros, and the scan plan's gate test enables and
per-clock chains.
