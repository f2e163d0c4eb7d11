# uop_cache, the micro-op cache block, from RTL to GDS on ASAP7

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: rtl-lint sim bench synth equiv views views-level ci ci-layout signoff signoff-level

# The ASAP7 platform of OpenROAD-flow-scripts, which the synthesis and layout
# scripts also read from the environment
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Sources
RTL_FILES := $(sort $(wildcard rtl/*.v))
SIM_RTL_FILES := $(filter-out rtl/thermal_droop_sensor.v,$(RTL_FILES))
MACRO_MODELS := models/fakeram_256x64.v models/fakeram7_64x256.v
MODEL_FILES := $(MACRO_MODELS) models/thermal_droop_sensor.v
BENCH_FILES := tb/uop_model.sv tb/ring_master.sv tb/uop_cache_tb.sv
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
CORE_PERIOD_NS := 0.9375

# Stage outputs
SRAM_VIEWS := build/views/fakeram_256x64.lib build/views/fakeram7_64x256.lib
SYNTH_NETLIST := build/synth/uop_cache.v

# A stage runs again only when the sha256 of its prerequisites differs from
# the sums that its last successful run recorded. Dates alone only wake the
# rule up: an unchanged stage just touches its target. The sums are taken
# before the run, so a file edited while a stage runs makes it run again.
redo_if_changed = sha256sum $^ > $1.new && if [ -e $@ ] && cmp -s $1.new $1; then rm $1.new; touch $@; \
  else $2 && mv $1.new $1; fi

include tools/tools.mk
-include flow/flow.mk
include flow/checks.mk
include flow/paths.mk
include flow/bench.mk

# SRAM views for sign-off and synthesis
# The kit's Liberty gives each macro a clock energy of its own, so a copy
# without power groups leaves the drop analysis to the specification's 2 mW.
build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_power.tcl
	@mkdir -p $(@D)
	@$(call redo_if_changed,$@.sha256,tclsh scripts/strip_power.tcl $< $@)

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_PASS)

# Bench on the RTL, as sign-off runs it
bench:
	signoff run signoff/uop_cache.toml --only design,bench

# Continuous integration
# The function checks once, since both levels lay out the same RTL. Then for each level
# the flow through placement with its own stops, the placed netlist against the RTL,
# the early sign-off of the placed DEF and the floorplan check, and the derivative's
# pin file against its generator. Last the whole bench at the 0.96 GHz grade's period
# and the proof of the one mutant that sign-off leaves undecided, each with its
# selftest, and the saturation test on counters that wrap. Each step fails the target
# on its own.
CI_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

ci:
	signoff run signoff/uop_cache.toml --only $(CI_FUNCTION) --out build/signoff/ci-function -j $(SIGNOFF_JOBS)
	$(MAKE) synth
	$(MAKE) ci-layout LEVEL=uop_cache
	$(MAKE) ci-layout LEVEL=uop_cache_short
	$(MAKE) bench-960
	$(MAKE) bench-960-selftest
	$(MAKE) prove-fault-17
	$(MAKE) prove-fault-17-selftest
	$(MAKE) bench-saturate-selftest

ci-layout:
	$(MAKE) place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/6_place.v EQUIV_PASS=$(LEVEL_BUILD)/equiv/placed/pass
	signoff run signoff/$(LEVEL).toml --early $(PNR_DIR)/6_place.def --out build/signoff/ci-early-$(LEVEL) -j $(SIGNOFF_JOBS)
	$(MAKE) check-floorplan
	$(if $(LEVEL_SETTINGS),$(MAKE) check-derived-pins)

# Sign-off
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
# Each level is rebuilt from the RTL to GDS first. The verdict, the project's own checks
# and the bench at the 0.96 GHz grade's period are all needed, so a failure of one still
# lets the others run, and the target fails if any does.
signoff:
	@status=0; \
	$(MAKE) synth || status=1; \
	for level in $(LEVELS); do $(MAKE) signoff-level LEVEL=$$level || status=1; done; \
	$(MAKE) bench-960 || status=1; \
	exit $$status

signoff-level: finish
	@status=0; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Hand-off views of each level, in build/handoff/ and build/LEVEL/handoff/
views:
	$(MAKE) views-level LEVEL=uop_cache
	$(MAKE) views-level LEVEL=uop_cache_short

views-level: finish
	$(MAKE) handoff-views
