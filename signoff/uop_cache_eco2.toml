# Sign-off of uop_cache ECO 2 (release 2.2): saturating STATUS counters, made in
# metal with spare cells on the routed release 2.1 database
include = ["signoff/uop_cache_eco2.limits.toml", "signoff/power_sources.toml"]
name = "uop_cache_eco2"

# The patched copies of the RTL, the bench and design.json, which make eco2-source writes
design = "build/eco2/design.json"

# equiv compares the ECO's netlist with the patched RTL as synthesized afresh,
# and rtl with the patched RTL itself.
[files]
synth = "build/eco2/synth/uop_cache.v"
def = "build/eco2/pnr/9_finish.def"
gds = "build/eco2/pnr/9_finish.gds"

# What the ECO may change
# The fix connects free spare cells of release 2.1 in the metal layers alone. Every
# cell keeps its master and place, fill included, so the placement, the base layers
# and the clock tree are the release's, with its ports, pins, pin order and outline.
# The changed nets are routed on the signal layers M1 to M7 and their vias. Nets
# that the fix must route again whole, such as the scan-enable leaf nets that lose
# the counters' SE pins, already run partly on M6 and M7, so those layers change
# too. The power grid's layers M8 and M9, the vias V7 to V9 that only the grid
# uses, and V0 inside the cells are held.
[frozen]
start = "build/pnr/9_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only fix on the release's base masks: spare cells connected by signal routing below the power grid"

# Ceilings of the ECO, set from its plan before the run
# No cell is added, removed, moved or resized. The plan connects 75 spare cells and
# routes 144 nets again: every net on a pin of a connected spare, the nets that the
# moved register pins left and the 14 tie nets that the spares' inputs left. The
# router also takes up some neighbours (12 on the trial layouts), so the ceiling
# allows 30 more.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 175

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
# The SRAM Liberty is a build-time copy of the kit's typical view without its
# power groups, so the drop analysis charges each macro the specification's
# 2 mW alone. Timing that rests on it is an estimate.
[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lib = "build/views/fakeram7_64x256.lib"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["models/thermal_droop_sensor.v"]

# Early port registers
# The F1 group registers capture the fill bus and are clocked about 89 ps ahead of the
# register mean at SS (about 49 ps at FF, make clock-report, run 025), so that the fill
# bus meets hold with few delay cells (121 in run 025, worst 7.4 ps at FF). Their gate
# is split into 14 copies of at most 48 registers, whose enables from fill_valid keep
# 31.9 ps at SS, the block's worst setup (specification, sections Clock tree and Speed
# grade 2.0).
[[timing.offset]]
name = ["u_fill_packer.f1_ops*", "u_fill_packer.f1_addr*", "u_fill_packer.f1_start*", "u_fill_packer.f1_end*", "u_fill_packer.f1_count*"]
reason = "the fill bus registers are built early on purpose, about 89 ps ahead of the mean at SS, so that the fill bus meets hold with few delay cells (121, worst 7.4 ps at FF), while the enables of their 14 split gates keep 31.9 ps of setup at SS (run 025)"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xreq*", "u_sensor_if.xack*"]
reason = "the ring request and the core acknowledge of the four-phase handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_q*", "u_ring_node.body_q*", "u_sensor_if.xrdata*"]
reason = "the request word and the read-data word are held while their request or acknowledge is high and read only once the synchronized handshake qualifies them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter reset_sync in their own clock domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement"

# Spare cells
# The 580 spare cells, all named spare_*, make no structure item and need no entry
# here. Their inputs are tied low by tie cells of their own and their outputs are open,
# so no net of theirs carries a constant to a load or goes unread. Their flops have
# constant pins only, so timing finds no endpoint at them. The structure and
# constrained checks passed with the spares in place and nothing listed (runs 023 and 025).

# Power
[power]
mode = "func"
workload = "test=workload,period_ns=0.9375"
# The bumps' feed points stand in signoff/power_sources.toml.
