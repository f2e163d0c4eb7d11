# Synthesis, equivalence and simulation with the team's tools
GATESYN ?= gatesyn
PNR ?= laypnr
PNR_HOOKS ?= tools/layout_hooks.tcl
POPPY ?= poppy
TCLSH ?= tclsh
THREADS ?= 4

# Lint
# Lint reads no Liberty, so the kit cell, the macro models and the sensor stub
# are given as trusted files. The stub's blackbox attribute is refused under
# the chip rules otherwise.
LINT_TRUSTED := tools/lint_cells.v $(MACRO_MODELS) rtl/thermal_droop_sensor.v
LINT_RULES := --rules chip --portable --no-latches --no-async --rising-only --no-three-state

rtl-lint:
	$(GATESYN) lint $(LINT_RULES) --top uop_cache --empty-blackboxes $(addprefix --ours ,$(LINT_TRUSTED)) \
	  $(filter-out rtl/thermal_droop_sensor.v,$(RTL_FILES))

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/libraries.tcl $(SRAM_VIEWS) views/thermal_droop_sensor_ss.lib

SYNTH_RUN = rm -rf $(@D)/stages && $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(1) > $(@D)/synth.log 2>&1 \
  || { grep ERROR $(@D)/synth.log; exit 1; }

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	@$(call redo_if_changed,$(@D)/inputs.sha256,$(call SYNTH_RUN,$(RTL_FILES)))
	@grep FLOW-040 $(@D)/synth.log; cat $(@D)/summary.rpt

# Equivalence
EQUIV_PASS := build/equiv/pass
# The netlist is proved against the RTL with scan_en held low and the scan
# outputs left out of both designs.
# EQUIV_NETLIST picks another netlist, such as the placed one; only the
# synthesized netlist has stage files to guide the proof.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_STAGES ?= $(if $(filter $(SYNTH_NETLIST),$(EQUIV_NETLIST)),build/synth/stages,-)

EQCHECK_RUN = $(TCLSH) tools/eqcheck.tcl $(@D) $(EQUIV_NETLIST) $(EQCHECK_STAGES) $(THREADS) $(RTL_FILES) > $(@D)/run.log 2>&1 \
  || { tail -3 $(@D)/run.log; exit 1; }; grep Verdict $(@D)/run.log > $@

$(EQUIV_PASS): $(EQUIV_NETLIST) $(RTL_FILES) tools/eqcheck.tcl tools/eqcheck.yaml tools/libraries.tcl
	@mkdir -p $(@D)
	@$(call redo_if_changed,$(@D)/inputs.sha256,$(EQCHECK_RUN))
	@cat $@

# Proofs between RTL versions
# Fault 17 of the mutants check changes option 1 of the wide immediate's field
# compare, which no input can reach. The selftest moves the same change to
# option 0, which the outputs show, and must see the proof fail on a difference.
.PHONY: prove-fault-17 prove-fault-17-selftest
PROVE_DIR ?= build/prove/fault17
PROVE_CANDIDATE ?= tests/cases/fill_occupancy_option1.v

prove-fault-17:
	$(if $(value verdict),,$(error verdict, the macro of the project checks, is not set: include flow/checks.mk))
	@mkdir -p $(PROVE_DIR)
	@$(call verdict,$(TCLSH) tools/prove_module.tcl $(PROVE_DIR) fill_occupancy $(THREADS) rtl/fill_occupancy.v $(PROVE_CANDIDATE),$(PROVE_DIR)/run.log,PROOF)

PROVE_SELFTEST_LOG := build/prove/fault17-selftest.log
PROVE_SELFTEST_FAIL := PROOF FAIL: tests/cases/fill_occupancy_option0.v differs from rtl/fill_occupancy.v

prove-fault-17-selftest:
	@mkdir -p $(dir $(PROVE_SELFTEST_LOG))
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) prove-fault-17 PROVE_DIR=build/prove/fault17-selftest \
	  PROVE_CANDIDATE=tests/cases/fill_occupancy_option0.v > $(PROVE_SELFTEST_LOG) 2>&1; then \
	  echo "PROOF SELFTEST FAIL: option 0 was proved equal"; exit 1; fi; \
	  grep -q "$(PROVE_SELFTEST_FAIL)" $(PROVE_SELFTEST_LOG) || { echo "PROOF SELFTEST FAIL: no difference found, see $(PROVE_SELFTEST_LOG)"; \
	  tail -n 5 $(PROVE_SELFTEST_LOG); exit 1; }; \
	  echo "PROOF SELFTEST PASS: failed as expected, $$(grep -o "differs from.*" $(PROVE_SELFTEST_LOG) | head -n 1)"

# Simulation
# SIM runs one simulation from a file list and plusargs; netlists run without
# their cells' timing.
SIM = $(POPPY) sim --threads $(THREADS)
SIM_NETLIST_FLAGS = -nospecify
# The kit's model of the clock gate cell stands beside the RTL, macro and sensor models.
TEST ?= workload
SEED ?= 1
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim:
	$(POPPY) sim --threads $(THREADS) -v $(CELL_MODELS) $(SIM_RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) \
	  --top uop_cache_tb --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=$(CORE_PERIOD_NS)
