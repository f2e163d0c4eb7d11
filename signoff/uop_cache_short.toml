# Sign-off of uop_cache_short, the short-outline derivative of uop_cache, flat on ASAP7
include = ["signoff/uop_cache_short.limits.toml", "signoff/uop_cache_short_power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/uop_cache.v"
def = "build/uop_cache_short/pnr/9_finish.def"
gds = "build/uop_cache_short/pnr/9_finish.gds"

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
# The F1 group registers capture the fill bus and are clocked about 95 ps ahead of the
# register mean at SS (329 to 342 against 427.9 ps, make clock-report, run 034), so
# that the fill bus meets hold with 248 delay cells. Their gate is split into 14
# copies of at most 48 registers, whose enables from fill_valid keep 21.9 ps at SS,
# the level's worst setup (specification, sections Clock tree and Short outline).
[[timing.offset]]
name = ["u_fill_packer.f1_ops*", "u_fill_packer.f1_addr*", "u_fill_packer.f1_start*", "u_fill_packer.f1_end*", "u_fill_packer.f1_count*"]
reason = "the fill bus registers are built early on purpose, about 95 ps ahead of the register mean at SS, so that the fill bus meets hold with 248 delay cells, while the enables of their 14 split gates keep 21.9 ps of setup at SS (run 034)"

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
