# Sign-off of uop_cache ECO 1 (release 1.1): CACHE_CTRL's DISABLE bit, made on
# the routed release database
include = ["signoff/uop_cache_eco1.limits.toml", "signoff/power_sources.toml"]

# The patched copies of the RTL and the bench, which make eco1-source writes
design = "build/eco1/design.json"

# equiv compares the ECO's netlist with the patched RTL as synthesized afresh,
# and rtl with the patched RTL itself.
[files]
synth = "build/eco1/synth/uop_cache.v"
def = "build/eco1/pnr/9_finish.def"
gds = "build/eco1/pnr/9_finish.gds"

# What the ECO may change
# It starts from the release's finished database, and adds cells in free sites
# without moving, resizing or removing any cell of the release, so the ports,
# pins, pin order, outline, placement and clock tree are kept.
[frozen]
start = "build/pnr/9_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_sensor_if.cache_disable*"]
reason = "the DISABLE register is the one sink that the ECO adds to the clock tree, on the flush register's leaf"

# Ceilings of the ECO, from the patch before it was run: its 18 gates and one
# register, with room for up to 11 hold or repair buffers, and the 46 nets that
# meet a new cell, with as many again for neighbours that the router may take up.
[[goal]]
figure = "cells_added"
max = 30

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
max = 100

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
# The F1 group registers capture the fill bus and are clocked about 90 ps ahead of the
# mean arrival at SS (about 48 ps at FF), so that the bus meets hold against the
# budget's -min 0 without delay cells. Their worst data bit keeps 191 ps of setup at SS
# (fill_ops[118]). The tree builder moved the F1 gate up with them, and the gate's
# enable from fill_valid keeps 66 ps, the fill ports' worst (specification, section
# Clock tree).
[[timing.offset]]
name = ["u_fill_packer.f1_ops*", "u_fill_packer.f1_addr*", "u_fill_packer.f1_start*", "u_fill_packer.f1_end*", "u_fill_packer.f1_count*"]
reason = "the fill bus registers are built early on purpose, so that the fill bus meets hold without delay cells, while their worst data bit keeps 191 ps of setup at SS and the F1 gate enable 66 ps"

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

# Power
[power]
mode = "func"
workload = "test=workload"
# The bumps' feed points stand in signoff/power_sources.toml.
