Release 1.2: hold and clock tree recovery at both levels
=========================================================

Release 1.2 lays the release level out again from the unchanged RTL with the
flow of run 012, builds the F1 registers early and repairs hold once on the
extracted routes, and makes ECO 1 again on the new routed database. On a clean
checkout of commit ``16d2c2a`` we ran ``make signoff SIGNOFF_FLAGS=--record``,
which rebuilt both levels from the RTL to GDS, ran the sign-off command on each
and the project's checks on each, in 73 minutes. Then ``make views``, ``make -k
check-views``, ``make check-views-selftest``, ``make check-selftest``, ``make
check-floorplan-def``, ``make path-report``, ``make eco1-path-report``, ``make
clock-report`` on both levels, ``make layout-picture``, ``make eco1-pictures``
and ``make eco1-idle-disabled``. Every one of them exited 0.

Run 014 repeated ``make signoff`` without ``--record`` on a clean checkout of
the release commit ``d6de39b``, then ``make views``, ``make -k check-views``
and ``make eco1-idle-disabled``, in 71 minutes. Both levels gave SIGNOFF PASS
again, now with the record check comparing every figure with
``runs/signoff.csv`` (29 and 30 checks passed). Both DEFs are identical to run
013's, and so are the project's checks and the read-back lines.

The release level's layout is that of trial m6 in run 012, cell for cell
(55,176 cells, 1,039 named hold cells). ``eco/eco1_layout.tcl`` ran unchanged:
its register queries found the same registers, it added the same 19 cells,
and the router ended with no violation after three passes (4, 0, 0).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   PASS  clocks       16 of 16 items passed
           note: 661 listed registers are not held to the mean arrival
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        9 of 9 items passed
   figures: cells_added=19 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
   SIGNOFF PASS uop_cache_eco1: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The record check wrote both levels' figures into ``runs/signoff.csv``. The
port registers other than the 661 listed F1 registers lie within 13.3 ps of the
mean arrival at every corner (18.6 ps in run 010). The mutants and their
survivors are those of run 010: 29 of 30 and 19 of 20 at the release level, 28
of 30 and 19 of 20 at the ECO level (the PLRU reset write, the ring term of the
region enables and, at the ECO level, the ``fill_occupancy`` mutant whose proof
stayed undecided).

Before and after
----------------

Release 1.1's figures are run 010's, hold cells by class are from ``make
clock-report`` on the release level's routed layout (the ECO adds none), and
insertion delays are the read-back's (``make check-views``) at the ECO level.

.. list-table:: Release 1.1 (run 010) against release 1.2 (run 013)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release level 1.1
     - Release level 1.2
     - ECO level 1.1
     - ECO level 1.2
   * - hold cells in all
     - 5,351
     - 1,040
     - 5,351
     - 1,040
   * - at input ports / between branches
     - 2,409 / 2,772
     - 65 / 940
     - 2,409 / 2,772
     - 65 / 940
   * - at macro inputs / scan inputs / within a branch / outputs
     - 44 / 75 / 48 / 3
     - 0 / 22 / 13 / 0
     - 44 / 75 / 48 / 3
     - 0 / 22 / 13 / 0
   * - placed standard cells
     - 59,776
     - 55,176
     - 59,795
     - 55,195
   * - standard-cell area (um2)
     - 9,350
     - 9,020
     - 9,352
     - 9,022
   * - standard-cell power on ``test=workload``, TT (mW)
     - 19.16
     - 18.25
     - 19.16
     - 18.25
   * - power of the block on ``test=workload``, TT (mW)
     - 62.69
     - 61.88
     - 62.69
     - 61.89
   * - ``core_clk`` insertion, SS, mean (low to high, ps)
     - 398.6 (297.7 to 444.4)
     - 394.9 (272.5 to 456.1)
     - 398.6 (297.8 to 444.3)
     - 395.0 (272.6 to 456.2)
   * - ``core_clk`` insertion, FF, mean (low to high, ps)
     - 231.2 (170.6 to 256.7)
     - 229.1 (162.7 to 259.8)
     - 231.2 (170.6 to 256.8)
     - 229.2 (162.8 to 259.9)
   * - clock buffers (``core_clk`` and ``ring_clk``)
     - 1,118
     - 756
     - 1,118
     - 756
   * - setup WNS, func SS / TT / FF (ps)
     - +63.3 / +202.3 / +277.9
     - +63.8 / +194.2 / +267.9
     - +62.5 / +201.8 / +277.4
     - +64.0 / +193.4 / +267.9
   * - setup WNS, shift SS (ps)
     - +552.7
     - +550.6
     - +474.5
     - +469.9
   * - hold WNS, both modes, SS / TT / FF (ps)
     - +34.5 / +21.5 / +13.7
     - +28.3 / +19.1 / +8.1
     - +34.5 / +21.5 / +13.7
     - +28.3 / +19.1 / +8.1
   * - idle ratio, TT / SS
     - 7.3% / 8.6%
     - 4.7% / 6.8%
     - 7.3% / 8.6%
     - 4.7% / 6.8%
   * - idle ratio, DISABLE holding a line (estimate), TT / SS
     -
     -
     - 9.2% / 10.5%
     - 6.4% / 8.6%
   * - static drop, VDD / VSS / VDD_SENSOR
     - 1.05 / 1.04 / 0.10%
     - 1.03 / 0.93 / 0.10%
     - 1.05 / 1.04 / 0.10%
     - 1.03 / 0.93 / 0.10%
   * - SLVT share
     - 0.9%
     - 3.3%
     - 0.9%
     - 3.3%

The hold cells left between branches are 586 on the F1 to F2 copies, which
carry the F1 offset on purpose, 169 from the tag records to the line queue's
held rows, 64 from the held rows to S0, about 100 from the line queue's entries
to the bank write registers, and a few others (``runs/013/8_route_branch_pairs.txt``).
The 65 at the ports are 52 on ``fetch_addr`` into S0, 6 on ``fill_ops`` and 7
on ``op_ready``, ``scan_en`` and ``scan_in``.

What the recovery spent: hold at FF fell to +8.1 ps, the worst ends being the
F1 to F2 copies (``f1_ops[570]`` to ``f2_ops[570]``), since the repair now pads
to the margin and no further. Setup at TT and FF lost 8 to 10 ps. The F1 gate's
enable, which ``fill_valid`` computes, fell from 93.9 to 65.8 ps at SS, because
the tree builder moved the gate up the trunk with its registers. The SLVT share
rose from 0.9% to 3.3%, and leakage at TT from 0.019 to 0.039 mW. Standard-cell
power fell mostly in the combinational and clock parts (5.89 to 5.34 mW and 2.57
to 2.34 mW in sign-off's split at the ECO level).

Worst paths
-----------

``make path-report`` and ``make eco1-path-report`` read the sign-off run's own
inputs. Both levels' tables are in ``runs/013/``. The ECO level's lines:

.. code-block:: text

   func SS setup                     slack     data   wire depth  startpoint -> endpoint
   fetch inputs                      187.6    136.7   6.9%     2  fetch_valid -> u_tag_lookup.u_s0_gate.u_icg/ENA
   fill inputs                        65.8     97.4  11.1%     3  fill_valid -> u_fill_packer.u_f1_gate.u_icg/ENA
   op_ready input                     64.0    173.3   7.3%     5  op_ready -> u_output_skid.g_lane[0].u_skid_gate.u_icg/ENA
   sensor CTRL inputs                684.9    168.9   2.0%     1  u_sensor_if.sensor_ctrl[5]/QN -> u_sensor/CTRL[5]
   sensor READING outputs            634.2    348.1   0.4%     1  u_sensor/READING[10] -> u_sensor_if.reading_q[10]/D
   ECO 1 gates                       130.3    844.4   5.0%    19  u_fill_packer.f2_present[1]/QN -> u_fill_packer.u_line_queue.occupied[1]/D
   crossing ring_clk to core_clk     469.9    541.8   1.8%     7  u_ring_node.body_q[0]/QN -> u_tag_lookup.grant_request/D
   func FF hold
   T0 S0 to S1, tag banks             11.2     45.8   0.4%     1  u_tag_lookup.s0_addr[34]/QN -> u_tag_lookup.s1_addr[34]/D
   T5 S5 to S6 (crossbar)             10.0     55.3   1.1%     1  u_bank_array.g_slot[5].read_data[59]/QN -> u_field_crossbar.g_lane[5].lane_ops[147]/D
   fetch inputs                       14.0     63.3   5.5%     4  fetch_addr[20] -> u_tag_lookup.s0_addr[20]/D
   fill inputs                        10.8     12.6   0.8%     1  fill_ops[607] -> u_fill_packer.f1_ops[607]/D
   sensor CTRL inputs                 20.8     59.7   3.2%     1  u_sensor_if.sensor_ctrl[2]/QN -> u_sensor/CTRL[2]
   ECO 1 gates                        23.7     58.9   0.5%     1  u_sensor_if.cache_disable/QN -> u_tag_lookup.s2_hit_reg/D
   shift FF hold
   chain flop to flop                 10.0     40.0   0.2%     0  u_fill_packer.u_line_queue.g_entry[0].slots[308]/QN -> u_fill_packer.u_line_queue.g_entry[0].slots[264]/SI

The path through ECO 1's gates is no longer the block's worst. It has
130.3 ps, on another start point and four cells shorter than run 010's path
(62.5 ps). The fill bus now meets hold with one port buffer and its wire alone.
The sensor's ``CTRL`` hold fell from +35.2 to +20.8 ps, still over its 30 ps
requirement, which the slack includes.

Project checks and views
------------------------

.. code-block:: text

   SCAN PASS: 16 chains, 12315 flops, 2293 bits checked, each at scan_out after exactly its chain length
   SLVT PASS: 3.3% of 55195 standard cells are SLVT (limit 35%; RVT 50381, LVT 2968, SLVT 1846)
   IDLE PASS: standard-cell power at TT 0.851 mW idle against 18.248 mW under the workload, 4.7%
   IDLE PASS: standard-cell power at SS 1.014 mW idle against 14.857 mW under the workload, 6.8%
   IR PASS: worst static drop 1.03% on VDD (VDD 1.03% (7.2 mV), VSS 0.93% (6.5 mV), VDD_SENSOR 0.10% (0.727 mV))
   IDLE PASS: standard-cell power at TT 1.165 mW idle with u_packer_gate.u_icg running ..., 6.4%
   IDLE PASS: standard-cell power at SS 1.274 mW idle with u_packer_gate.u_icg running ..., 8.6%
   VIEWS PASS: 44 checks on the abstract, GDS, pin order, models and sensor views in build/handoff_eco1
   MODEL PASS: SS, 54 figures within 5.0 ps of the block's own timing, worst +2.48 ps
   MODEL PASS: TT, 56 figures within 5.0 ps of the block's own timing, worst +0.86 ps
   MODEL PASS: FF, 56 figures within 5.0 ps of the block's own timing, worst +0.89 ps

The XPROP, REGION and selftest lines equal run 010's, and the release folder's
read-back gave the same verdicts. The abstract and the pin order are those of
release 1.1, byte for byte. The SS model's hold at ``op_ready`` now lies
within 2.5 ps of the block's (312.1 against 309.6 ps), so the read-back passes
at every corner for the first time. Its cause was not worked on, and the change comes with the
layout. ``doc/integration.rst`` lists the model changes for the chip.

.. image:: img/uop_cache_eco1_close_up.png
   :width: 600
   :alt: the ECO's cells, selected, west and east of the op-slot macro stacks

Unchecked and open
------------------

* Sign-off's hold at FF is 8.1 ps. The flow's 12 ps margin covers the
  difference measured in run 012 (7.9 ps at most) with 4 ps to spare, and no
  other layout was compared.
* ECO 1's own timing stop reads the constraints before the parasitics, as in
  run 010, and so may read port paths a few ps better than sign-off does.
* The tree builder's F1 offset is not monotonic in what it is asked (run
  012), so a change of the tree's inputs needs the clock report read again.
* The open points of release 1.1 that this run does not touch stand: the
  surviving mutants, the line queue's install rate, the SRAM estimates, the
  empty SRAM and sensor cells, no shift timing model, and the bench's view of
  a ring write's core cycle.
