ECO 1 and Release 1.1: the cache-disable bit on the routed release
==================================================================

ECO 1 adds bit 1 of CACHE_CTRL, DISABLE, to the routed release 1.0 database
(specification, section Cache disable). On a clean checkout of commit
``ea5a8ac`` we ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt the
release from the RTL to GDS, made the ECO on its finished database, ran the
sign-off command on both levels and the project's checks on both. Then ``make
views``, ``make -k check-views``, ``make check-views-selftest``, ``make
check-selftest``, ``make check-floorplan-def``, ``make path-report``, ``make
eco1-path-report``, ``make clock-report``, ``make layout-picture`` and ``make
eco1-pictures``. ``make eco1-idle-disabled`` ran afterwards on the same build,
from commit ``35c0f99``, which changes no built file. The whole ``make
signoff`` took 57 minutes.

The release level is the layout of runs 008 and 009. Its DEF is identical to
run 009's, and so is every sign-off figure.

Run 011 repeated ``make signoff`` without ``--record`` on a clean checkout of
the release commit ``75c73bd``, then ``make views``, ``make -k check-views``
and ``make eco1-idle-disabled``, in 65 minutes. Both levels gave SIGNOFF PASS
again, now with the record check comparing every figure with
``runs/signoff.csv`` (29 and 30 checks passed). Both DEFs, every sign-off
figure, the project's checks and the read-back lines equal run 010's.

The change
----------

The RTL patch (``eco/rtl.patch``) adds the DISABLE register to ``sensor_if``
and three masks, each at a register's D input so that the layout can make the
same change by register name:

* ``s2_hit_reg`` takes the hit only while DISABLE is 0, so a lookup misses.
* ``grant_request`` takes ``want_next`` only while DISABLE's next value is 0,
  so the last grant falls in the write's own cycle.
* The line queue's ``occupied`` flags rise on a push only while DISABLE is 0.
  An occupied flag never rises by a push, so its next value is masked only
  where the flag is 0.

CACHE_CTRL reads return DISABLE in bit 1 through ``xrdata[1]``. The review of
the changed specification came first (rows 13 to 23 of the review table). It
moved the grant mask from DISABLE to its next value after a case in which a
write granted one cycle after the set evicted a line installed before it.

The layout stage (``eco/eco1_layout.tcl``) finds the registers by name, adds
the register and 18 gates, removes the fillers and locks every cell of the
release while the new cells are legalized into free sites, routes again the 46
nets that meet a new cell, and stitches the register into chain 8 after the
flush register. The release's finish stage then fills and streams it. The stage
takes 12 s, and the router ended with no violation after three passes (6, 1, 0).

.. list-table:: Cells added (``build/eco1/pnr/8_route.log``)
   :header-rows: 1
   :widths: 36 20 44

   * - Cells
     - Place (um)
     - Function
   * - ``eco_address_low``, ``eco_address_bit_1``,
       ``eco_cache_ctrl_address``, ``eco_not_ready``, ``eco_write_ready``,
       ``eco_data_1``, ``eco_read_data_1``
     - 116.5 to 119.7, 129.6 to 130.7
     - write decode beside the crossing's core side, and the read of bit 1
   * - ``u_sensor_if.cache_disable``, ``eco_cache_ctrl_write``,
       ``eco_cache_ctrl_write_n``, ``eco_cache_disable``,
       ``eco_cache_disable_next``, ``eco_cache_disable_next_n``
     - 73.5 to 75.4, 138.0 to 139.1
     - the register beside the flush register, on its clock leaf
   * - ``eco_hit_mask``, ``eco_grant_mask``
     - 73.0 to 73.9, 135.8 to 138.2
     - beside ``s2_hit_reg`` and ``grant_request``
   * - ``eco_occupied_keep_0``, ``_1``, ``eco_occupied_mask_0``, ``_1``
     - 69.4 to 69.7, 131.2 to 132.8
     - beside the queue's ``occupied`` flags

No timing repair was needed. The stage stops if a changed register misses
setup, or hold by less than the route stage's 8 ps margin, and on its own
extraction the least were 47.4 ps of setup into ``occupied[1]`` at SS and
22.8 ps of hold into ``s2_hit_reg`` at FF.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   figures: cells_added=19 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
   SIGNOFF PASS uop_cache_eco1: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The ``frozen`` check found no change to the ports, pins, pin order, outline,
placement or clock tree besides the one listed sink. The ECO's ceilings, set
from the patch before the run, were 30 cells added, 100 nets rerouted and none
removed, moved or resized. ``equiv`` proved the layout's netlist equal to the
patched RTL as synthesized afresh (47,943 cells), and ``rtl`` to the patched
RTL. The patched bench passed its twelve runs on the RTL and on both netlists,
with 100% of 569 lines and 294 branches, and caught 28 of 30 mutants and 19 of
20 in control logic. The survivors are the PLRU reset write and the ring term
of the region enables, as at the release, and one in ``fill_occupancy`` that
the release's run proved equivalent and this run's proof did not settle in
time. The record check wrote the ECO level's first rows into
``runs/signoff.csv``.

.. list-table:: Before (release level) and after (ECO level), run 010
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release
     - ECO 1
   * - setup WNS, func, SS
     - +63.3 ps
     - +62.5 ps
   * - setup WNS, func, TT / FF
     - +202.3 / +277.9 ps
     - +201.8 / +277.4 ps
   * - setup WNS, shift, SS
     - +552.7 ps
     - +474.5 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +34.5 / +21.5 / +13.7 ps
     - +34.5 / +21.5 / +13.7 ps
   * - port register skew, ``core_clk``, SS
     - 18.4 ps
     - 18.6 ps
   * - power on ``test=workload``, TT
     - 62.69 mW
     - 62.69 mW
   * - idle ratio, TT / SS
     - 7.3% / 8.6%
     - 7.3% / 8.6%
   * - static drop, VDD / VSS / VDD_SENSOR
     - 1.05 / 1.04 / 0.10%
     - 1.05 / 1.04 / 0.10%
   * - standard cells (SLVT share)
     - 59,776 (0.9%)
     - 59,795 (0.9%)
   * - scan flops, chain 8
     - 12,314, 815
     - 12,315, 816

The worst func path at SS is now the ECO's. The occupied mask adds an AND gate
after the push logic, and the path from the packer's ``landed_low[40]`` through
the close decision into ``occupied[1]`` has 62.5 ps left, 0.8 ps under the
release's worst (``op_ready`` into ``skid_count``, +63.3 ps, still there at
+63.2). The shift-mode worst is a crossing bound: the ring word's
``body_q[0]`` reaches ``grant_request`` through the write decode and the next
value, 530.4 ps against the 1,041.7 ps bound of the crossing.

.. code-block:: text

   func SS setup                     slack     data   wire depth  startpoint -> endpoint
   ECO 1 gates                        62.5    902.8   2.4%    23  u_fill_packer.landed_low[40]/QN -> u_fill_packer.u_line_queue.occupied[1]/D
   ECO 1 DISABLE register out        629.5    347.8   0.5%     4  u_sensor_if.cache_disable/QN -> u_tag_lookup.grant_request/D
   ECO 1 DISABLE register in         501.1    439.0   2.2%     5  u_sensor_if.settle_count[2]/QN -> u_sensor_if.cache_disable/D
   crossing ring_clk to core_clk     474.5    530.4   1.5%     7  u_ring_node.body_q[0]/QN -> u_tag_lookup.grant_request/D
   func FF hold
   ECO 1 gates                        22.9     59.4   0.5%     1  u_sensor_if.cache_disable/QN -> u_tag_lookup.s2_hit_reg/D
   ECO 1 DISABLE register out         17.0     42.1   1.0%     0  u_sensor_if.cache_disable/QN -> u_tag_lookup.grant_request/SI
   ECO 1 DISABLE register in          44.4     57.4   5.4%     1  u_core_reset.u_sync.stage2_q/QN -> u_sensor_if.cache_disable/D

Both levels' classes are in ``runs/010/``. The crossing from ``core_clk`` to
``ring_clk`` lost 81.6 ps (848.3 to 766.7 ps), because ``xack`` now also drives
the write decode's AND gate 42 um away beside the DISABLE register.

Project checks
--------------

.. code-block:: text

   XPROP PASS: rtl, 0 unknown control outputs in 452 core and 92 ring cycles after reset [ECO]
   XPROP PASS: build/eco1/synth/uop_cache.v, 0 unknown control outputs [ECO]
   REGION PASS: 2855 cycles checked [ECO, test=idle]
   REGION PASS: 31041 cycles checked (3509 with a ring access pending, 15 skipped) [ECO, test=ring_flush]
   SCAN PASS: 16 chains, 12315 flops, 2293 bits checked, each at scan_out after exactly its chain length
   SLVT PASS: 0.9% of 59795 standard cells are SLVT
   IDLE PASS: standard-cell power at TT 1.406 mW idle against 19.164 mW under the workload, 7.3%
   IDLE PASS: standard-cell power at SS 1.333 mW idle against 15.441 mW under the workload, 8.6%
   IR PASS: worst static drop 1.05% on VDD (VDD 1.05%, VSS 1.04%, VDD_SENSOR 0.10%)
   IDLE PASS: standard-cell power at TT 1.771 mW idle with u_packer_gate.u_icg running ..., 9.2%
   IDLE PASS: standard-cell power at SS 1.626 mW idle with u_packer_gate.u_icg running ..., 10.5%

The release level's checks gave the figures of run 008 again. The last two
lines are ``make eco1-idle-disabled``, an estimate for the state in which
DISABLE holds a line in the queue and the packer's region clock runs (202 pins
of its tree taken as toggling in every cycle of the idle dump).

Views
-----

``make views`` wrote the ECO level's views into ``build/handoff_eco1/``.
``make -k check-views`` read back both folders:

.. code-block:: text

   VIEWS PASS: 44 checks on the abstract, GDS, pin order, models and sensor views in build/handoff_eco1
   MODEL FAIL: SS: 1 of 58 figures differ by more than 5 ps, such as hold at op_ready 278.6 ps in the block, 285.6 in the model
   MODEL PASS: TT, 58 figures within 5.0 ps of the block's own timing, worst +4.39 ps
   MODEL PASS: FF, 58 figures within 5.0 ps of the block's own timing, worst +3.15 ps

The release folder gave the same lines, so the known SS miss at ``op_ready``
stands at both levels. Between the two levels' models the largest change is
the clock-to-output of ``fill_ready`` and ``op_valid``, 9.3 ps later at SS
(``fill_ready`` 646.1 to 655.4 ps), 6.5 ps at TT and 4.3 ps at FF. The reset
synchronizer's output drives two more gates, and both outputs are masked by the
reset. ``fetch_ready`` moved by 3.8 ps, and the setup and hold checks at the
inputs by at most 0.6 ps.

.. image:: img/uop_cache_eco1_close_up.png
   :width: 600
   :alt: the ECO's cells, selected, west and east of the op-slot macro stacks

Unchecked and open
------------------

* The bench cannot see the cycle in which the core side performs a ring
  write, so a shift of every DISABLE effect by one cycle together is not
  visible at the ports. The bench pins the cycle only where grants or closes
  show it.
* A stall that holds a lookup in T1 across the write's cycle is not forced.
* The idle figure for DISABLE with a waiting line is an estimate from the idle
  dump, not a simulation of that state.
* The SS model's hold at ``op_ready`` is 7.0 ps pessimistic at both levels, as
  in run 008.
