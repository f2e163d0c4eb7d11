Release 1.3: the folded RTL laid out again with release 1.2's pins
===================================================================

Release 1.3 is the block with DISABLE in the source, laid out again from
synthesis with release 1.2's outline, pins, pin order, macro and sensor
placement, clock gating and tree plan. Run 015 (``runs/015-folded-rtl.rst``)
had laid the folded RTL out with the old pin step, which placed 752 pins
afresh. Since then the pin step places every pin from the frozen list
``flow/uop_cache.pins``, and the global placer takes the pins in from its first
pass. On a clean checkout of commit ``8febaac`` we ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt the block from the RTL to GDS, ran the
sign-off command, the project's checks and ``make bench-fast``, in 37 minutes.
Then ``make views``, ``make -k check-views``, ``make check-views-selftest``,
``make check-selftest``, ``make bench-fast-selftest``, ``make
prove-fault-17``, ``make prove-fault-17-selftest``, ``make
check-floorplan-def``, ``make path-report``, ``make hold-compare``, ``make
clock-report``, ``make layout-picture`` and ``make idle-detail``.

Every one of them exited 0 except ``make check-floorplan-def``, which reported
1,473 scan flops on no chain. Its trace of the scan nets stopped at a
``CKINVDCx20`` cell that repair had put on two of them, since it followed only
BUF, INV and HB cells. The scan check of ``make checks``, which follows CKINV
cells, passed on the same layout. The trace was fixed (commit ``312b596``), and
the fixed check, run again on this run's build, passed with all 16 chains. The
new ``make check-views-frozen-pins``, also added after the run, passed on this
run's views, and the abstract and pin order are byte for byte those of release
1.2.

Run 017 repeated ``make signoff`` without ``--record`` on a clean checkout of
``63414eb``, after the release commit, then ``make views``, ``make -k
check-views`` (with the frozen pins) and ``make check-floorplan-def``, in 42
minutes. It gave SIGNOFF PASS again, now with the record check comparing every
figure with ``runs/signoff.csv`` (29 checks passed, record 31 of 31 items).
Its DEF is identical to run 016's, and so are the project's checks and the
read-back lines. Every step exited 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   PASS  mutants      2 of 2 items passed
           note: survivor 17 (all): rtl/fill_occupancy.v:397: bit 0 of a constant inverted ...
           note: survivor 29 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_tag_lookup.u_plru.node_bits ...
           note: survivor 93 (control): rtl/sensor_if.v:74: u_sensor_if.ring_pending inverted
   PASS  clocks       16 of 16 items passed
           note: 661 listed registers are not held to the mean arrival
   BENCH-FAST PASS: 12 runs at 0.9375 ns
   PROOF PASS: tests/cases/fill_occupancy_option1.v equals rtl/fill_occupancy.v at every output of fill_occupancy, every input free

The record check wrote the block's figures into ``runs/signoff.csv``. The
mutants are those of run 015: 28 of 30 caught over all modules and 19 of 20 in
control logic, and each survivor has its own test, which passed here (run 015
gives the table). The bench, the checks inside the design and the selftests
gave the same lines as in run 015.

Pins and placement
------------------

With the frozen pins and the old placement options, which left the pins out
of global placement, the placer scattered the registers: the F1 registers
came out on the east edge, away from their fill pins, the half-perimeter wire
length after placement was 878,247 um against 573,619 um in run 015, and
routing left 2,968 hold cells. Letting the placer take the pins in gave
601,423 um. Leaving them out of the first pass alone gave 896,771 um and a
route stage that stopped on 35 unbuffered ports. We judged the three by the
placement's wire length and the route stage's hold cells, and the one kept
with ``make clock-report`` and sign-off's timing (``--only slack``) as well.

The hold margin stays at 9 ps. ``make hold-compare`` on this layout gives:

.. code-block:: text

   hold compare: 1064 ends under 30 ps in the flow, which lists ends up to 134.3 ps
   hold compare: flow minus sign-off, at most 4.2 ps (u_fill_packer.line_slots[76]$_DFF_P_/SI), 99th percentile 2.8 ps, mean -0.9 ps, least -9.1 ps
   hold compare: least slack, flow 9.0 ps, sign-off 7.1 ps

Before and after
----------------

.. list-table:: Release 1.2's ECO level (run 013) against release 1.3 (run 016)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2
     - Release 1.3
   * - hold cells in all
     - 1,040
     - 1,176
   * - at input ports / between branches
     - 65 / 940
     - 39 / 1,112
   * - at scan inputs / within a branch / macro inputs / outputs
     - 22 / 13 / 0 / 0
     - 5 / 13 / 5 / 2
   * - placed standard cells, area (um2)
     - 55,195, 9,022
     - 58,094, 9,112
   * - wire length (um)
     - 661,307
     - 670,135
   * - standard-cell power on ``test=workload``, TT (mW)
     - 18.25
     - 18.27
   * - power of the block on ``test=workload``, TT (mW)
     - 61.89
     - 61.87
   * - ``core_clk`` insertion at the registers, SS, mean (range, ps)
     - 395.0 (272.6 to 456.2)
     - 410.6 (287.2 to 464.9)
   * - ``core_clk`` insertion at the registers, FF, mean (range, ps)
     - 229.2 (162.8 to 259.9)
     - 236.3 (167.7 to 272.5)
   * - clock buffers
     - 756
     - 727
   * - setup WNS, func SS / TT / FF, shift SS (ps)
     - +64.0 / +193.4 / +267.9 / +469.9
     - +50.8 / +194.0 / +274.9 / +470.6
   * - hold WNS, both modes, SS / TT / FF (ps)
     - +28.3 / +19.1 / +8.1
     - +24.3 / +15.7 / +7.1
   * - idle ratio, TT / SS
     - 4.7% / 6.8%
     - 4.6% / 6.6%
   * - idle ratio, DISABLE holding a line (estimate), TT / SS
     - 6.4% / 8.6%
     - 6.4% / 8.4%
   * - static drop, VDD / VSS / VDD_SENSOR
     - 1.03 / 0.93 / 0.10%
     - 1.32 / 1.11 / 0.10%
   * - SLVT share, leakage at TT
     - 3.3%, 0.039 mW
     - 2.9%, 0.035 mW

Causes of the rises. The placement is new, where release 1.2's ECO level kept
release 1.2's placement and added 19 cells. The tree came out longer (SS
branch means from 325 to 439 ps, against 312 to 431), and the F1 registers,
still built early on purpose, arrive 52 ps before F2 at FF (191.0 against
243.3 ps nominal). The F1 to F2 copies take 744 of the 797 sinks between
branches, so the cells between branches rose from 940 to 1,112, which puts
all hold cells 13% over release 1.2's. The input ports need 39 cells, against
65. The repairs of the new placement resized 3,266 cells and added about
2,900 cells over release 1.2's (area +1.0%), on 1.3% more wire. Setup at SS
fell from 64.0 to 50.8 ps, at the F1 gate's enable from ``fill_valid``, which
is still the block's worst setup path. The worst static drop on ``VDD`` rose
from 1.03 to 1.32% (limit 2%). It lies, as in release 1.2, at the clock
buffer behind the gate of tag bank 0, beside the gate in the channel at
x = 36 um (y = 141 um).

Worst paths
-----------

``make path-report`` read the sign-off run's own inputs (``runs/016/worst_paths.txt``).

.. code-block:: text

   func SS setup                     slack     data   wire depth  startpoint -> endpoint
   fill inputs                        50.8    100.5  11.0%     3  fill_valid -> u_fill_packer.u_f1_gate.u_icg/ENA
   op_ready input                    117.4    127.7  17.0%     3  op_ready -> u_output_skid.g_lane[1].u_output_gate.u_icg/ENA
   T1 S1, tag read to S2             179.3    843.8   4.9%    10  u_tag_lookup.g_tag[0].u_tag_bank.u_macro/rd_out[33] -> u_tag_lookup.s2_way_reg[0]/D
   DISABLE register in               512.5    474.9   1.3%     7  u_core_reset.u_sync.stage2_q/QN -> u_sensor_if.cache_disable/D
   func FF hold
   T5 S5 to S6 (crossbar)              7.3     55.0   0.9%     1  u_bank_array.g_slot[2].read_data[36]/QN -> u_field_crossbar.g_lane[2].lane_ops[124]/D
   T0 S0 to S1, tag banks              7.5     50.2   1.2%     1  u_tag_lookup.s0_way[0]/QN -> u_tag_lookup.s1_way[0]/D
   fetch inputs                        9.3     53.2  15.2%     2  fetch_addr[27] -> u_tag_lookup.s0_addr[27]/D
   fill inputs                        11.2     11.5   0.0%     1  fill_ops[588] -> u_fill_packer.f1_ops[588]/D
   DISABLE register out               53.8     66.3   0.9%     2  u_sensor_if.cache_disable/QN -> u_sensor_if.xrdata[1]/D
   shift FF hold
   chain flop to flop                  8.8     36.4   0.3%     0  u_field_crossbar.s6_count[3]/QN -> u_field_crossbar.g_lane[2].lane_ops[102]/SI

Project checks and views
------------------------

.. code-block:: text

   SCAN PASS: 16 chains, 12315 flops, 2277 bits checked, each at scan_out after exactly its chain length
   SLVT PASS: 2.9% of 58094 standard cells are SLVT (limit 35%; RVT 53384, LVT 3024, SLVT 1686)
   IDLE PASS: standard-cell power at TT 0.839 mW idle against 18.272 mW under the workload, 4.6%
   IDLE PASS: standard-cell power at SS 0.975 mW idle against 14.837 mW under the workload, 6.6%
   IDLE PASS: standard-cell power at TT 1.169 mW idle with u_packer_gate.u_icg running ..., 6.4%
   IDLE PASS: standard-cell power at SS 1.243 mW idle with u_packer_gate.u_icg running ..., 8.4%
   IR PASS: worst static drop 1.32% on VDD (limit 2%; VDD 1.32% (9.22 mV), VSS 1.11% (7.75 mV), VDD_SENSOR 0.10% (0.727 mV))
   VIEWS PASS: 44 checks on the abstract, GDS, pin order, models and sensor views in build/handoff
   MODEL PASS: SS, 54 figures within 5.0 ps of the block's own timing, worst +1.51 ps
   MODEL PASS: TT, 56 figures within 5.0 ps of the block's own timing, worst +1.02 ps
   MODEL PASS: FF, 56 figures within 5.0 ps of the block's own timing, worst +1.51 ps
   idle detail: input buffers      738 cells    0.298 mW
   idle detail: fill_ops        255.1 fF of wire after the port buffers

The fill pins' buffers drive 255 fF of wire, against 3,245 fF in run 015 and
475 fF in release 1.2, and the idle ratio is back at release 1.2's. The
``op_ready`` hold difference between the SS model and the block of releases
1.0 and 1.1 did not come back. ``doc/integration.rst`` lists what changed for
the chip.

.. image:: img/uop_cache_layout.png
   :width: 300
   :alt: the routed block of release 1.3

Unchecked and open
------------------

* ``make check-floorplan-def`` failed in the run on its own trace, as above,
  and passed once fixed, on the same build.
* The bench was run at 0.9375 ns on the RTL only. The netlists ran at the
  release's period, in sign-off's gatesim.
* Sign-off's hold at FF is +7.1 ps. The 9 ps margin covers the 4.2 ps
  measured on this layout and the 4.1 ps of run 015's.
* All hold cells are 13% over release 1.2's, for the F1 to F2 copies above.
  A hand-built trunk was not tried.
* The checks inside the design run on the RTL only.
* The open points of earlier releases that this run does not touch stand: the
  line queue's install rate, the SRAM estimates, the empty SRAM and sensor
  cells, and no timing model for scan shift.
