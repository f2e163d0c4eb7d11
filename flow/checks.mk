# Project checks that sign-off does not make

SIM_NETLIST_FLAGS ?=
PNR_DIR ?= $(LEVEL_BUILD)/pnr
SYNTH_NETLIST ?= build/synth/uop_cache.v
SIM_RTL_FILES ?= $(filter-out rtl/thermal_droop_sensor.v,$(sort $(wildcard rtl/*.v)))
MODEL_FILES ?= models/fakeram_256x64.v models/fakeram7_64x256.v models/thermal_droop_sensor.v
BENCH_FILES ?= tb/uop_model.sv tb/ring_master.sv tb/uop_cache_tb.sv
CORE_PERIOD_NS ?= 0.9375
PYTHON ?= python3

CHECKS_DIR ?= $(LEVEL_BUILD)/checks
FINAL_NETLIST ?= $(PNR_DIR)/uop_cache.v
FINAL_SPEF ?= $(PNR_DIR)/8_route.spef

.PHONY: idle-detail checks check-keepout check-xprop check-xprop-rtl check-xprop-netlist check-region-clocks check-plru-reset check-scan check-slvt check-idle check-idle-disabled check-ir \
  check-selftest check-selftest-function check-selftest-floorplan check-selftest-keepout

checks: check-xprop check-region-clocks check-plru-reset check-scan check-slvt check-idle check-idle-disabled check-ir check-keepout

# Verdicts
# Every check ends in one line "NAME PASS: ..." or "NAME FAIL: ...". A run
# that dies before printing one, in a compile or a crash, still fails, and
# says where its log is.
need_sim = $(if $(SIM),,$(error SIM, the simulator command, is not set: include tools/tools.mk first))
need_pnr = $(if $(PNR),,$(error PNR, the place-and-route command, is not set: include tools/tools.mk first))
need_file = test -s $(1) || { echo "$(2) FAIL: cannot run, $(1) is missing or empty"; exit 1; }
verdict = status=0; $(1) > $(2) 2>&1 || status=$$?; \
  line=$$(grep -o "$(3) \(PASS\|FAIL\):.*" $(2) | tail -n 1); \
  echo "$${line:-$(3) FAIL: no verdict (exit $$status), see $(2)}"; \
  [ $$status -eq 0 ] && case "$$line" in "$(3) PASS:"*) true ;; *) false ;; esac

# Cell models for netlists
# The kit ships behavioural models of the RVT cells only. The LVT and SLVT
# cells behave the same, so each model is copied under their names.
NETLIST_CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_CELL_MODEL_SOURCES := $(wildcard $(NETLIST_CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(NETLIST_CELL_MODEL_DIR)/empty.v
NETLIST_CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v

$(NETLIST_CELL_MODELS): $(NETLIST_CELL_MODEL_SOURCES)
	@mkdir -p $(@D)
	@test -n "$(NETLIST_CELL_MODEL_SOURCES)" || { echo "no cell models under $(NETLIST_CELL_MODEL_DIR)"; exit 1; }
	@for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(NETLIST_CELL_MODEL_SOURCES); done > $@

# Four-state reset
XPROP_RTL_FILES ?= $(SIM_RTL_FILES)
XPROP_NETLIST ?= $(SYNTH_NETLIST)

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl: $(NETLIST_CELL_MODELS)
	$(need_sim)
	@mkdir -p $(CHECKS_DIR)/xprop
	@printf '%s\n' "-v $(NETLIST_CELL_MODELS)" $(XPROP_RTL_FILES) $(MODEL_FILES) tests/xprop_tb.sv > $(CHECKS_DIR)/xprop/rtl.f
	@$(call verdict,$(SIM) -f $(CHECKS_DIR)/xprop/rtl.f --top xprop_tb +design=rtl,$(CHECKS_DIR)/xprop/rtl.log,XPROP)

check-xprop-netlist: $(NETLIST_CELL_MODELS)
	$(need_sim)
	@$(call need_file,$(XPROP_NETLIST),XPROP)
	@mkdir -p $(CHECKS_DIR)/xprop
	@printf '%s\n' "-v $(NETLIST_CELL_MODELS)" $(XPROP_NETLIST) $(MODEL_FILES) tests/xprop_tb.sv > $(CHECKS_DIR)/xprop/netlist.f
	@$(call verdict,$(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/xprop/netlist.f --top xprop_tb +design=$(XPROP_NETLIST),$(CHECKS_DIR)/xprop/netlist.log,XPROP)

# Region clocks
# A second top module beside the bench compares each region clock with its
# enable terms in every core cycle. The bench cannot look inside the design
# under sign-off, so this runs apart from it.
REGION_RTL_FILES ?= $(SIM_RTL_FILES)
REGION_TESTS ?= idle ring_flush

check-region-clocks: $(addprefix check-region-clocks-,$(REGION_TESTS))

check-region-clocks-%: $(NETLIST_CELL_MODELS)
	$(need_sim)
	@mkdir -p $(CHECKS_DIR)/region
	@printf '%s\n' "-v $(NETLIST_CELL_MODELS)" $(REGION_RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tests/region_clock_check.sv > $(CHECKS_DIR)/region/$*.f
	@echo "region clocks: test=$*"
	@$(call verdict,$(SIM) -f $(CHECKS_DIR)/region/$*.f --top uop_cache_tb --top region_clock_check \
	  +test=$* +period_ns=$(CORE_PERIOD_NS),$(CHECKS_DIR)/region/$*.log,REGION)

# Pseudo-LRU trees after reset
# Another top module beside the bench reads all 64 trees inside the design in
# every cycle of each core reset, and all must be zero. A tree that is already
# zero shows nothing, so a run fails unless some tree was set before a reset.
# A run is named TEST or TEST.SEED.
PLRU_RTL_FILES ?= $(SIM_RTL_FILES)
PLRU_RUNS ?= resets random.1 random.2
plru_plusargs = +test=$(word 1,$(subst ., ,$*)) $(addprefix +seed=,$(word 2,$(subst ., ,$*)))

check-plru-reset: $(addprefix check-plru-reset-,$(PLRU_RUNS))

check-plru-reset-%: $(NETLIST_CELL_MODELS)
	$(need_sim)
	@mkdir -p $(CHECKS_DIR)/plru
	@printf '%s\n' "-v $(NETLIST_CELL_MODELS)" $(PLRU_RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tests/plru_reset_check.sv > $(CHECKS_DIR)/plru/$*.f
	@echo "PLRU reset: $(strip $(plru_plusargs))"
	@$(call verdict,$(SIM) -f $(CHECKS_DIR)/plru/$*.f --top uop_cache_tb --top plru_reset_check \
	  $(plru_plusargs) +period_ns=$(CORE_PERIOD_NS),$(CHECKS_DIR)/plru/$*.log,PLRU)

# Scan shift
# Chain lengths and polarity come from tracing the netlist, and must agree
# with the lengths that the stitching step logged. Spare flops must be on no
# chain, and are left out of the count.
SCAN_NETLIST ?= $(FINAL_NETLIST)
STITCH_LOG ?= $(PNR_DIR)/6_place.log
SCAN_SEED ?= 1

check-scan: $(NETLIST_CELL_MODELS)
	$(need_sim)
	@$(call need_file,$(SCAN_NETLIST),SCAN)
	@mkdir -p $(CHECKS_DIR)/scan
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan/chains.txt \
	  $(if $(STITCH_LOG),--stitch-log $(STITCH_LOG)) > $(CHECKS_DIR)/scan/chains.log 2>&1 || \
	  { grep -h "SCAN FAIL" $(CHECKS_DIR)/scan/chains.log || echo "SCAN FAIL: tracing stopped, see $(CHECKS_DIR)/scan/chains.log"; exit 1; }
	@cat $(CHECKS_DIR)/scan/chains.log
	@printf '%s\n' "-v $(NETLIST_CELL_MODELS)" $(SCAN_NETLIST) $(MODEL_FILES) tests/scan_shift_tb.sv > $(CHECKS_DIR)/scan/netlist.f
	@$(call verdict,$(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/scan/netlist.f --top scan_shift_tb \
	  +chains=$(CHECKS_DIR)/scan/chains.txt +seed=$(SCAN_SEED),$(CHECKS_DIR)/scan/shift.log,SCAN)

# SLVT share
SLVT_DESIGN ?= $(FINAL_NETLIST)

check-slvt:
	@$(PYTHON) scripts/slvt_share.py $(SLVT_DESIGN)

# Idle power ratio
# Both bench runs are simulated on the final netlist with a dump of the
# design, cut to the window that each run reports, and priced with the
# routed parasitics. The typical corner is the one sign-off prices power at,
# and the slow corner, whose leakage is about seven times higher, gives the
# highest ratio, so both must pass.
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(FINAL_SPEF)
POWER_SDC ?= constraints/func.sdc
POWER_CORNERS ?= TT SS
POWER_SENSOR_LIB_TT ?= views/thermal_droop_sensor_tt.lib
POWER_SENSOR_LIB_SS ?= views/thermal_droop_sensor_ss.lib
POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
power_liberty = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_*.lib*))) \
  $(POWER_LIB_DIR)/fakeram_256x64.lib $(POWER_LIB_DIR)/fakeram7_64x256.lib $(POWER_SENSOR_LIB_$(1))
POWER_LEF_DIR := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lef
POWER_LEF ?= $(POWER_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(POWER_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(POWER_LEF_DIR)/fakeram_256x64.lef $(POWER_LEF_DIR)/fakeram7_64x256.lef views/thermal_droop_sensor.lef
VCD_SCOPE ?= uop_cache_tb/dut
IDLE_WINDOW ?= idle_start_ns idle_end_ns
WORKLOAD_WINDOW ?= hit_window_start_ns hit_window_end_ns
POWER_DIR := $(CHECKS_DIR)/power
IDLE_VCD ?= $(POWER_DIR)/idle_window.vcd
WORKLOAD_VCD ?= $(POWER_DIR)/workload_window.vcd

$(POWER_DIR)/%.vcd: $(NETLIST_CELL_MODELS) $(wildcard $(POWER_NETLIST)) $(BENCH_FILES) tests/activity_dump.sv
	$(need_sim)
	@$(call need_file,$(POWER_NETLIST),IDLE)
	@mkdir -p $(@D)
	@printf '%s\n' "-v $(NETLIST_CELL_MODELS)" $(POWER_NETLIST) $(MODEL_FILES) $(BENCH_FILES) tests/activity_dump.sv > $(@D)/$*.f
	@echo "power: test=$* on $(POWER_NETLIST)"
	@$(SIM) $(SIM_NETLIST_FLAGS) -f $(@D)/$*.f --top uop_cache_tb --top activity_dump \
	  +test=$* +period_ns=$(CORE_PERIOD_NS) +dump=$@ > $(@D)/$*.log 2>&1 || { tail -n 5 $(@D)/$*.log; exit 1; }
	@grep -q "^BENCH PASS" $(@D)/$*.log || { echo "IDLE FAIL: the bench run test=$* failed on the netlist, see $(@D)/$*.log"; exit 1; }

# The full dumps run to several hundred MB, so only the windows are kept.
.INTERMEDIATE: $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd

$(POWER_DIR)/idle_window.vcd: $(POWER_DIR)/idle.vcd scripts/vcd_window.py
	@$(PYTHON) scripts/vcd_window.py $< $@ --log $(POWER_DIR)/idle.log \
	  --from $(word 1,$(IDLE_WINDOW)) --to $(word 2,$(IDLE_WINDOW))

$(POWER_DIR)/workload_window.vcd: $(POWER_DIR)/workload.vcd scripts/vcd_window.py
	@$(PYTHON) scripts/vcd_window.py $< $@ --log $(POWER_DIR)/workload.log \
	  --from $(word 1,$(WORKLOAD_WINDOW)) --to $(word 2,$(WORKLOAD_WINDOW))

check-idle: $(addprefix check-idle-,$(POWER_CORNERS))

check-idle-%: $(IDLE_VCD) $(WORKLOAD_VCD)
	$(need_pnr)
	@$(call need_file,$(POWER_NETLIST),IDLE)
	@mkdir -p $(POWER_DIR)/$*
	@$(call verdict,env CORNER=$* LEF="$(strip $(POWER_LEF))" LIBERTY="$(strip $(call power_liberty,$*))" \
	  NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) SDC=$(POWER_SDC) IDLE_VCD=$(IDLE_VCD) WORKLOAD_VCD=$(WORKLOAD_VCD) \
	  VCD_SCOPE=$(VCD_SCOPE) REPORT_DIR=$(POWER_DIR)/$* $(PNR) -no_init -threads $(or $(PNR_THREADS),4) -exit scripts/idle_ratio.tcl, \
	  $(POWER_DIR)/$*/ratio.log,IDLE)

# Idle power while DISABLE holds a line in the queue
# The packer's region clock then runs in every cycle while the rest idles. This
# prices the idle dump with that gate's tree toggling, as an estimate.
check-idle-disabled: $(IDLE_VCD) $(WORKLOAD_VCD)
	@$(MAKE) --no-print-directory check-idle RUNNING_GATES=u_packer_gate.u_icg POWER_DIR=$(CHECKS_DIR)/power_disabled \
	  IDLE_VCD=$(IDLE_VCD) WORKLOAD_VCD=$(WORKLOAD_VCD)

# Idle power by kind of cell, and the wire after the input port buffers, with no
# verdict: a report for reading the idle ratio at TT.
idle-detail: $(IDLE_VCD)
	$(need_pnr)
	@mkdir -p $(POWER_DIR)
	@env LEF="$(strip $(POWER_LEF))" LIBERTY="$(strip $(call power_liberty,TT))" NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) \
	  SDC=$(POWER_SDC) IDLE_VCD=$(IDLE_VCD) VCD_SCOPE=$(VCD_SCOPE) REPORT_DIR=$(POWER_DIR)/detail \
	  $(PNR) -no_init -threads $(or $(PNR_THREADS),4) -exit scripts/idle_detail.tcl > $(POWER_DIR)/detail.log 2>&1 \
	  || { grep "idle detail" $(POWER_DIR)/detail.log || tail -n 5 $(POWER_DIR)/detail.log; exit 1; }
	@grep "^idle detail" $(POWER_DIR)/detail.log

# Static drop per net
IR_REPORT ?= build/signoff/$(LEVEL)/report.json
IR_LIMITS ?= signoff/$(LEVEL).limits.toml

check-ir:
	@$(PYTHON) scripts/ir_summary.py $(IR_REPORT) --limits $(IR_LIMITS)

# Sensor keep-out on the routed layout
# The floorplan check finds the blockages over the halo on the placed layout. This
# reads every routed wire and via, special nets included, so that a shape of M1 to
# M5 in the sensor or its halo fails however it got there.
ROUTED_DEF ?= $(PNR_DIR)/9_finish.def
KEEPOUT_DIR ?= $(CHECKS_DIR)/keepout

check-keepout:
	@$(call need_file,$(ROUTED_DEF),KEEPOUT)
	@mkdir -p $(KEEPOUT_DIR)
	@$(call verdict,env $(PNR_ENV) LAYOUT_DEF=$(ROUTED_DEF) $(OPENROAD) -no_init -exit scripts/check_keepout.tcl,$(KEEPOUT_DIR)/run.log,KEEPOUT) \
	  || { grep -h "^keepout: net" $(KEEPOUT_DIR)/run.log; exit 1; }

# Clock branches and hold cells
# A report for judging the clock tree, with no verdict. Routed stages are timed
# on the extracted SPEF, and earlier stages on placement estimates.
CLOCK_STAGE ?= 8_route
CLOCK_RESULTS_DIR ?= $(PNR_DIR)
CLOCK_SPEF ?= $(if $(filter 8_route 9_finish,$(CLOCK_STAGE)),$(CLOCK_RESULTS_DIR)/8_route.spef)
CLOCK_REPORT_DIR ?= $(CHECKS_DIR)/clock
# Spare clusters and regions for the places, and the placed cells for the free space
# that the tree builder found. CLOCK_AREA_DEF may name another release's layout.
CLOCK_AREA_DEF ?= $(CLOCK_RESULTS_DIR)/$(CLOCK_STAGE).def
CLOCK_PLACE_DEF ?= $(CLOCK_RESULTS_DIR)/6_place.def

.PHONY: clock-report

clock-report:
	$(need_pnr)
	@for input in $(CLOCK_RESULTS_DIR)/$(CLOCK_STAGE).odb $(CLOCK_SPEF) $(CLOCK_AREA_DEF) $(CLOCK_PLACE_DEF); do \
	  test -s $$input || { echo "clock-report: cannot run, $$input is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(CLOCK_REPORT_DIR) && rm -f $(CLOCK_REPORT_DIR)/$(CLOCK_STAGE)_*.txt
	@env $(PNR_ENV) RESULTS_DIR=$(CLOCK_RESULTS_DIR) STAGE=$(CLOCK_STAGE) SPEF=$(CLOCK_SPEF) REPORT_DIR=$(CLOCK_REPORT_DIR) \
	  AREA_DEF=$(CLOCK_AREA_DEF) PLACE_DEF=$(CLOCK_PLACE_DEF) \
	  $(PNR) -no_init -threads $(or $(PNR_THREADS),4) -exit scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(CLOCK_STAGE).log 2>&1 \
	  || { tail -n 5 $(CLOCK_REPORT_DIR)/$(CLOCK_STAGE).log; exit 1; }
	@cat $(CLOCK_REPORT_DIR)/$(CLOCK_STAGE)_branches.txt $(CLOCK_REPORT_DIR)/$(CLOCK_STAGE)_hold.txt \
	  $(CLOCK_REPORT_DIR)/$(CLOCK_STAGE)_leaves.txt

# Checks on bad inputs
# Each check must fail on its case in tests/cases, with the reason given. The floorplan
# and keep-out cases are made from the level's own layout and settings.
expect_fail = if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) NETLIST_CELL_MODELS=$(NETLIST_CELL_MODELS) $(1) > $(CHECKS_DIR)/selftest/$(2).log 2>&1; then \
  echo "selftest $(2): the check passed on a bad input"; exit 1; fi; \
  grep -q "$(3)" $(CHECKS_DIR)/selftest/$(2).log || { echo "selftest $(2): no \"$(3)\" in the output"; \
  tail -n 5 $(CHECKS_DIR)/selftest/$(2).log; exit 1; }; \
  echo "selftest $(2): failed as expected, $$(grep -o "$(3).*" $(CHECKS_DIR)/selftest/$(2).log | head -n 1)"

CASES := tests/cases

check-selftest: check-selftest-function check-selftest-floorplan check-selftest-keepout
	@echo "CHECKS SELFTEST PASS: every check failed on its bad input"

check-selftest-function:
	@mkdir -p $(CHECKS_DIR)/selftest
	@$(call expect_fail,check-xprop-rtl CHECKS_DIR=$(CHECKS_DIR)/selftest/xprop \
	  XPROP_RTL_FILES="$(filter-out rtl/reset_sync.v,$(SIM_RTL_FILES)) $(CASES)/reset_sync_open.v",xprop,XPROP FAIL: rtl, [1-9])
	@$(call expect_fail,check-region-clocks CHECKS_DIR=$(CHECKS_DIR)/selftest/region \
	  REGION_RTL_FILES="$(filter-out rtl/sensor_if.v,$(SIM_RTL_FILES)) $(CASES)/sensor_if_ring_inverted.v",region,REGION FAIL: [1-9][0-9]* mismatches)
	@$(call expect_fail,check-plru-reset CHECKS_DIR=$(CHECKS_DIR)/selftest/plru \
	  PLRU_RTL_FILES="$(filter-out rtl/plru_tree.v,$(SIM_RTL_FILES)) $(CASES)/plru_tree_reset_skip.v",plru,PLRU FAIL: [1-9][0-9]* trees not at zero)
	@$(call expect_fail,check-scan CHECKS_DIR=$(CHECKS_DIR)/selftest/scan_se \
	  SCAN_NETLIST=$(CASES)/scan_se_stuck.v STITCH_LOG=,scan_se,SCAN FAIL: 1 of 16 chains)
	@$(call expect_fail,check-scan CHECKS_DIR=$(CHECKS_DIR)/selftest/scan_crossed \
	  SCAN_NETLIST=$(CASES)/scan_chains_crossed.v STITCH_LOG=,scan_crossed,SCAN FAIL: chain 5 ends at scan_out\[6\])
	@$(call expect_fail,check-scan CHECKS_DIR=$(CHECKS_DIR)/selftest/scan_unchained \
	  SCAN_NETLIST=$(CASES)/scan_flop_unchained.v STITCH_LOG=,scan_unchained,SCAN FAIL: 32 of 33 scan flops are on a chain)
	@$(call expect_fail,check-scan CHECKS_DIR=$(CHECKS_DIR)/selftest/scan_gate \
	  SCAN_NETLIST=$(CASES)/scan_gate_held.v STITCH_LOG=,scan_gate,SCAN FAIL: gate chain3_gate holds chain net chain3_q0 at 1)
	@$(call expect_fail,check-slvt SLVT_DESIGN=$(CASES)/slvt_heavy.v,slvt,SLVT FAIL: 40.0%)
	@$(call expect_fail,check-idle CHECKS_DIR=$(CHECKS_DIR)/selftest/idle POWER_NETLIST=$(CASES)/idle_ungated.v \
	  POWER_SPEF= POWER_SDC=$(CASES)/idle_ungated.sdc IDLE_VCD=$(CASES)/idle_ungated_idle.vcd \
	  WORKLOAD_VCD=$(CASES)/idle_ungated_workload.vcd,idle,IDLE FAIL: standard-cell power)
	@$(call expect_fail,check-ir IR_REPORT=$(CASES)/ir_report_no_sensor.json,ir,IR FAIL: no drop is reported for VDD_SENSOR)

# The core is emptied in the file that sets it last, the level's own for a derivative.
check-selftest-floorplan:
	@mkdir -p $(CHECKS_DIR)/selftest
	@rm -rf $(CHECKS_DIR)/selftest/flow && mkdir -p $(CHECKS_DIR)/selftest/flow && cp flow/*.tcl $(CHECKS_DIR)/selftest/flow/
	@sed -i 's/^set core_size .*/set core_size {}/' $(CHECKS_DIR)/selftest/flow/$(if $(LEVEL_SETTINGS),$(LEVEL).tcl,settings.tcl)
	@$(call expect_fail,check-floorplan-def FLOW_DIR=$(CHECKS_DIR)/selftest/flow,floorplan,FAIL the settings give a core of {})
ifneq ($(LEVEL_SETTINGS),)
# A derivative's outline one site (0.054 um) wider, still within the base's area and the
# ratio's tolerance, so that only the fixed core stops it
	@rm -rf $(CHECKS_DIR)/selftest/outline && mkdir -p $(CHECKS_DIR)/selftest/outline && cp flow/*.tcl $(CHECKS_DIR)/selftest/outline/
	@awk '$$1 == "set" && $$2 == "core_size" {gsub(/[{}]/, ""); $$0 = sprintf("set core_size {%.3f %s}", $$3 + 0.054, $$4)} {print}' \
	  flow/$(LEVEL).tcl > $(CHECKS_DIR)/selftest/outline/$(LEVEL).tcl
	@$(call expect_fail,check-floorplan-def FLOW_DIR=$(CHECKS_DIR)/selftest/outline,outline,FAIL the settings give a core of .*: 1 site too wide)
endif
# Late groups: a reach that no cluster meets, a group that matches no register, and a
# group without its list of excluded patterns
	@rm -rf $(CHECKS_DIR)/selftest/late && for case in reach unmatched malformed; do \
	  mkdir -p $(CHECKS_DIR)/selftest/late/$$case && cp flow/*.tcl $(CHECKS_DIR)/selftest/late/$$case/; done
	@sed -i 's/^set spare_late_reach .*/set spare_late_reach 0.5/' $(CHECKS_DIR)/selftest/late/reach/settings.tcl
	@sed -i '/^set spare_late_groups/,/^}/s/^  ring_sensor .*/  ring_sensor {u_ring_nodes.*} {}/' $(CHECKS_DIR)/selftest/late/unmatched/settings.tcl
	@sed -i '/^set spare_late_groups/,/^}/s/^\(  ring_sensor .*\) {}$$/\1/' $(CHECKS_DIR)/selftest/late/malformed/settings.tcl
	@$(call expect_fail,check-floorplan-def FLOW_DIR=$(CHECKS_DIR)/selftest/late/reach,late_reach,FAIL late group [a-z_]*: the middle register .* over 0.5 um)
	@$(call expect_fail,check-floorplan-def FLOW_DIR=$(CHECKS_DIR)/selftest/late/unmatched,late_unmatched,FAIL no register matches the late group ring_sensor)
	@$(call expect_fail,check-floorplan-def FLOW_DIR=$(CHECKS_DIR)/selftest/late/malformed,late_malformed,FAIL the settings give no usable late groups)
	@rm -rf $(CHECKS_DIR)/selftest/spares && mkdir -p $(CHECKS_DIR)/selftest/spares
# The cells of one cluster are moved 8 um west of the first unmirrored op-slot or pool
# macro, into the bank channel on its west side and clear of the halos.
	@awk 'FNR == NR {if ($$3 == "fakeram_256x64" && $$10 == "N" && x == "") {x = $$7; y = $$8} \
	  if ($$2 == "spare_c05_tie_0") {tie_x = $$7; tie_y = $$8} next} \
	  $$2 ~ /^spare_c05_/ && $$5 == "FIXED" {$$7 += x - 8000 - tie_x; $$8 += y + 20000 - tie_y} {print}' \
	  $(FLOORPLAN_DEF) $(FLOORPLAN_DEF) > $(CHECKS_DIR)/selftest/spares/channel.def
	@sed 's/^\(    - spare_c07_nand2_1 \)NAND2x1_ASAP7_75t_R/\1NOR2x1_ASAP7_75t_R/' $(FLOORPLAN_DEF) > $(CHECKS_DIR)/selftest/spares/mix.def
	@$(call expect_fail,check-floorplan-def FLOORPLAN_DEF=$(CHECKS_DIR)/selftest/spares/channel.def,spares_channel,FAIL cluster spare_c05 has 20 cells in the bank channel)
	@$(call expect_fail,check-floorplan-def FLOORPLAN_DEF=$(CHECKS_DIR)/selftest/spares/mix.def,spares_mix,FAIL cluster spare_c07 does not hold the mix: spare_c07_nand2_1 is a NOR2x1)
	@sed 's/ ( spare_c03_inv_0 A )//' $(FLOORPLAN_DEF) > $(CHECKS_DIR)/selftest/spares/used.def
	@$(call expect_fail,check-floorplan-def FLOORPLAN_DEF=$(CHECKS_DIR)/selftest/spares/used.def,spares_used,FAIL 1 spares are not tied and open)
	@$(call expect_fail,spare-report SPARE_DEF=$(PNR_DIR)/5_scan_swap.def SPARE_REPORT_DIR=$(CHECKS_DIR)/selftest/spares/report,spares_report,holds no spare cells)

check-selftest-keepout:
	@rm -rf $(CHECKS_DIR)/selftest/keepout && mkdir -p $(CHECKS_DIR)/selftest/keepout
	@$(call need_file,$(ROUTED_DEF),selftest keepout)
# One M3 wire is added to the first routed net, running up through the middle of the
# sensor from 4 um below its halo to 4 um above it.
	@awk '$$3 == "thermal_droop_sensor" && $$5 == "FIXED" {x = $$7 + 6000; y = $$8} /^NETS / {nets = 1} {print} \
	  nets && !added && /^ *\+ ROUTED / && !/;[[:space:]]*$$/ {print "      NEW M3 ( " x " " y - 8000 " ) ( * " y + 24000 " )"; added = 1}' \
	  $(ROUTED_DEF) > $(CHECKS_DIR)/selftest/keepout/crossing.def
	@$(call expect_fail,check-keepout ROUTED_DEF=$(CHECKS_DIR)/selftest/keepout/crossing.def \
	  KEEPOUT_DIR=$(CHECKS_DIR)/selftest/keepout/crossing,keepout_wire,KEEPOUT FAIL: .* nets in the sensor halo .*M3 [1-9])
	@$(call expect_fail,check-keepout ROUTED_DEF=$(FLOORPLAN_DEF) KEEPOUT_DIR=$(CHECKS_DIR)/selftest/keepout/placed,keepout_placed,KEEPOUT FAIL: .* holds no routed signal wires)
	@$(call expect_fail,check-keepout ROUTED_DEF=$(CHECKS_DIR)/selftest/keepout/missing.def,keepout_missing,KEEPOUT FAIL: cannot run)

# Hand-off views
# The views that make views wrote are read back as the chip would read them: the
# abstract against the GDS, the pin order, the bump feed points and the netlist, and
# each timing model against the block's own timing in its mode and at its corner.
# Figures of the model that differ from the block's by more than VIEWS_TOLERANCE_PS fail.
VIEWS_DIR ?= $(or $(HANDOFF_DIR),$(LEVEL_BUILD)/handoff)
VIEWS_CHECKS_DIR ?= $(CHECKS_DIR)/views
VIEWS_CORNERS ?= SS TT FF
VIEWS_TOLERANCE_PS ?= 5
VIEWS_FLAGS ?=
VIEWS_SOURCES ?= $(if $(LEVEL_SETTINGS),signoff/$(LEVEL)_power_sources.toml,signoff/power_sources.toml)
VIEWS_PLATFORM := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
views_corner = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
views_cell_liberty = $(sort $(foreach flavour,RVT LVT SLVT,$(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_$(1)_nldm_2[12]*.lib*)))
VIEWS_CELL_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
VIEWS_MACRO_LEF = $(VIEWS_PLATFORM)/lef/fakeram_256x64.lef $(VIEWS_PLATFORM)/lef/fakeram7_64x256.lef $(VIEWS_DIR)/thermal_droop_sensor.lef
VIEWS_MACRO_LIB = $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(VIEWS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
VIEWS_MODEL = $(VIEWS_DIR)/$(LEVEL)_$(call views_corner,$(1)).lib
VIEWS_SHIFT_MODEL = $(VIEWS_DIR)/$(LEVEL)_shift_$(call views_corner,$(1)).lib

.PHONY: check-views check-views-layout check-views-frozen-pins check-views-selftest

check-views: check-views-layout check-views-frozen-pins $(addprefix check-views-model-,$(VIEWS_CORNERS)) \
  $(addprefix check-views-shift-model-,$(VIEWS_CORNERS))

# The abstract's pins against the frozen list that the pin step places from, so
# that a pin that moved from release 1.2's place fails.
check-views-frozen-pins:
	@mkdir -p $(VIEWS_CHECKS_DIR)
	@$(call verdict,$(PYTHON) scripts/check_views.py $(VIEWS_DIR) --level $(LEVEL) --sources $(VIEWS_SOURCES) --pins flow/$(LEVEL).pins,$(VIEWS_CHECKS_DIR)/frozen_pins.log,VIEWS)

check-views-layout:
	@mkdir -p $(VIEWS_CHECKS_DIR)
	@$(call verdict,$(PYTHON) scripts/check_views.py $(VIEWS_DIR) --level $(LEVEL) --sources $(VIEWS_SOURCES) $(VIEWS_FLAGS),$(VIEWS_CHECKS_DIR)/layout.log,VIEWS)

# The block's own timing comes from the hand-off netlist, parasitics and the model's
# constraints, and the model's from the model alone in a wrapper with the same clocks,
# drivers, loads and derates. The arguments are the corner, the mode, the model, the
# name of the tables and logs, and the constraints. Old tables are removed first, so
# that a failed block session leaves nothing for the model session to read.
define views_read_back
	$(need_pnr)
	@mkdir -p $(VIEWS_CHECKS_DIR) && rm -f $(VIEWS_CHECKS_DIR)/$(4).block $(VIEWS_CHECKS_DIR)/$(4).model
	@env ROLE=block MODE=$(2) CORNER=$(1) LEF="$(strip $(VIEWS_CELL_LEF) $(VIEWS_MACRO_LEF))" \
	  LIBERTY="$(strip $(call views_cell_liberty,$(1)) $(VIEWS_MACRO_LIB) $(VIEWS_DIR)/thermal_droop_sensor_$(call views_corner,$(1)).lib)" \
	  NETLIST=$(VIEWS_DIR)/$(LEVEL).v SPEF=$(VIEWS_DIR)/$(LEVEL)_$(call views_corner,$(1)).spef SDC=$(5) \
	  TABLE=$(VIEWS_CHECKS_DIR)/$(4) $(PNR) -no_init -threads $(or $(PNR_THREADS),4) -exit scripts/check_model.tcl \
	  > $(VIEWS_CHECKS_DIR)/block_$(4).log 2>&1 || { grep -h "MODEL FAIL" $(VIEWS_CHECKS_DIR)/block_$(4).log || \
	  echo "MODEL FAIL: the block's $(2) timing at $(1) stopped, see $(VIEWS_CHECKS_DIR)/block_$(4).log"; exit 1; }
	@grep -h "^model: .*\(insertion\|sensor clock\|bound\|setup of\)" $(VIEWS_CHECKS_DIR)/block_$(4).log
	@$(call verdict,env ROLE=model MODE=$(2) CORNER=$(1) TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	  LEF="$(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(VIEWS_DIR)/$(LEVEL).lef" \
	  LIBERTY="$(strip $(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_2[12]*.lib*) $(3))" \
	  NETLIST=$(VIEWS_DIR)/$(LEVEL).v WRAPPER=$(VIEWS_CHECKS_DIR)/wrapper_$(4).v TABLE=$(VIEWS_CHECKS_DIR)/$(4) \
	  $(PNR) -no_init -threads $(or $(PNR_THREADS),4) -exit scripts/check_model.tcl,$(VIEWS_CHECKS_DIR)/model_$(4).log,MODEL)
endef

check-views-model-%:
	$(call views_read_back,$*,func,$(call VIEWS_MODEL,$*),$*,$(VIEWS_DIR)/$(LEVEL)_func.sdc)

# The shift models are read against the constraints that they were made in, where
# scan_en has a setup and a hold on each clock. A side without them fails.
check-views-shift-model-%:
	$(call views_read_back,$*,shift,$(call VIEWS_SHIFT_MODEL,$*),shift_$*,$(VIEWS_DIR)/$(LEVEL)_shift_model.sdc)

# Each read-back must fail on a view doctored here from the good one: an op lane pin
# listed away from its place, the abstract without its M3 blockage, and the fast model
# of each mode read at the slow corner.
check-views-selftest:
	@rm -rf $(CHECKS_DIR)/selftest/views && mkdir -p $(CHECKS_DIR)/selftest/views
	@test -s $(VIEWS_DIR)/$(LEVEL).pins && test -s $(VIEWS_DIR)/$(LEVEL).lef || { echo "selftest views: no views in $(VIEWS_DIR)"; exit 1; }
	@sed 's/^\(op_data\[5\] east [0-9]* M4 [0-9.]*\) [0-9.]*$$/\1 40.000/' $(VIEWS_DIR)/$(LEVEL).pins > $(CHECKS_DIR)/selftest/views/moved.pins
	@awk '/^  OBS/ {obstructions = 1} obstructions && /^ *LAYER M3 ;/ {getline; next} {print}' $(VIEWS_DIR)/$(LEVEL).lef \
	  > $(CHECKS_DIR)/selftest/views/open_m3.lef
	@$(call expect_fail,check-views-layout VIEWS_CHECKS_DIR=$(CHECKS_DIR)/selftest/views/pins \
	  VIEWS_FLAGS="--pins $(CHECKS_DIR)/selftest/views/moved.pins",views_pins,op_data\[5\] is listed at east M4)
	@$(call expect_fail,check-views-layout VIEWS_CHECKS_DIR=$(CHECKS_DIR)/selftest/views/lef \
	  VIEWS_FLAGS="--lef $(CHECKS_DIR)/selftest/views/open_m3.lef",views_lef,open on M3)
	@$(call expect_fail,check-views-model-SS VIEWS_CHECKS_DIR=$(CHECKS_DIR)/selftest/views/model \
	  VIEWS_MODEL=$(VIEWS_DIR)/$(LEVEL)_ff.lib,views_model,MODEL FAIL: SS)
	@$(call expect_fail,check-views-shift-model-SS VIEWS_CHECKS_DIR=$(CHECKS_DIR)/selftest/views/shift_model \
	  VIEWS_SHIFT_MODEL=$(VIEWS_DIR)/$(LEVEL)_shift_ff.lib,views_shift_model,MODEL FAIL: shift SS)
	@echo "VIEWS SELFTEST PASS: each read-back failed on its doctored view"
