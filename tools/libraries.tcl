# Liberty files at SS, shared by synthesis and the equivalence check
# All three flavours are offered. Synthesis keeps logic with slack on RVT for
# leakage and idle power, and moves to LVT and SLVT only where the clock needs
# it. SLVT must stay under 35% of the cells; synthesis of the full RTL used about 2%.
# The first file read sets the units (ps, fF), so the macros come last.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries [glob $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend libraries build/views/fakeram_256x64.lib build/views/fakeram7_64x256.lib views/thermal_droop_sensor_ss.lib
