# ECO 1 (release 1.1): CACHE_CTRL's DISABLE bit, made on the routed release database

ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks
ECO1_HANDOFF_DIR := build/handoff_eco1
ECO1_SIGNOFF_DIR := build/signoff/uop_cache_eco1

.PHONY: eco1-source eco1-synth eco1-layout eco1-finish eco1-checks eco1-idle-disabled eco1-signoff eco1-path-report eco1-pictures eco1-views eco1-check-views

# Patched copy of the sources
# The release's RTL and bench stay as they are. Their copies in $(ECO1_DIR) get
# the patches, and the copy of design.json names the copies.
# The release's files are listed here, since the ECO's checks run make again with
# the bench's file list pointing at the copies.
ECO1_SOURCE_STAMP := $(ECO1_DIR)/source.stamp
ECO1_BASE_FILES := $(wildcard rtl/*.v tb/*.sv) design.json

$(ECO1_SOURCE_STAMP): $(ECO1_BASE_FILES) $(ECO1_PATCHES) eco/eco1.mk
	@rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb && mkdir -p $(ECO1_DIR)
	@cp -r rtl tb $(ECO1_DIR)/
	@for patch in $(ECO1_PATCHES); do patch --quiet --forward -p1 -d $(ECO1_DIR) < $$patch || exit 1; done
	@sed -e 's|"rtl/|"$(ECO1_DIR)/rtl/|' -e 's|"tb/|"$(ECO1_DIR)/tb/|' design.json > $(ECO1_DIR)/design.json
	@touch $@
	@echo "eco1: patched sources in $(ECO1_DIR)"

$(ECO1_RTL_FILES) $(ECO1_BENCH_FILES) $(ECO1_DIR)/design.json: $(ECO1_SOURCE_STAMP)
	@test -s $@

eco1-source: $(ECO1_SOURCE_STAMP)

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Layout ECO
# The stage starts from the release's finished database and writes a routed
# database of its own, which the release's finish stage then fills and streams.
ECO1_LAYOUT_INPUTS := $(PNR_DIR)/9_finish.odb eco/eco1_layout.tcl $(LAYOUT_COMMON)
ECO1_ENV = $(PNR_ENV) RESULTS_DIR=$(ECO1_PNR_DIR) START_DB=$(PNR_DIR)/9_finish.odb

ECO1_LAYOUT_RUN = env $(ECO1_ENV) $(PNR) -no_init -threads $(PNR_THREADS) -exit eco/eco1_layout.tcl \
  > $(ECO1_PNR_DIR)/8_route.log 2>&1 || { tail -n 40 $(ECO1_PNR_DIR)/8_route.log; exit 1; }

$(ECO1_PNR_DIR)/8_route.odb: $(ECO1_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	@echo "eco1: layout"
	@$(call redo_if_changed,$(@D)/8_route.sha256,$(ECO1_LAYOUT_RUN))

ECO1_FINISH_RUN = env $(ECO1_ENV) $(PNR) -no_init -threads $(PNR_THREADS) -exit $(FLOW_DIR)/finish.tcl \
  > $(ECO1_PNR_DIR)/9_finish.log 2>&1 || { tail -n 40 $(ECO1_PNR_DIR)/9_finish.log; exit 1; }

$(ECO1_PNR_DIR)/9_finish.odb: $(ECO1_PNR_DIR)/8_route.odb $(FLOW_DIR)/finish.tcl $(LAYOUT_COMMON)
	@echo "eco1: finish"
	@$(call redo_if_changed,$(@D)/9_finish.sha256,$(ECO1_FINISH_RUN))

eco1-layout: $(ECO1_PNR_DIR)/8_route.odb

eco1-finish: $(ECO1_PNR_DIR)/9_finish.odb $(ECO1_SYNTH_NETLIST)

# Project checks on the ECO level
# The same checks as the release's, on the patched RTL and bench, the ECO's
# netlist and parasitics, and the chain lengths that the ECO stage logged.
ECO1_CHECK_VARS = PNR_DIR=$(ECO1_PNR_DIR) XPROP_NETLIST=$(ECO1_SYNTH_NETLIST) CHECKS_DIR=$(ECO1_CHECKS_DIR) \
  SIM_RTL_FILES="$(filter-out %/thermal_droop_sensor.v,$(ECO1_RTL_FILES))" BENCH_FILES="$(ECO1_BENCH_FILES)" \
  STITCH_LOG=$(ECO1_PNR_DIR)/8_route.log IR_REPORT=$(ECO1_SIGNOFF_DIR)/report.json

eco1-checks: $(ECO1_SOURCE_STAMP)
	@$(MAKE) --no-print-directory checks $(ECO1_CHECK_VARS)

# Idle power while DISABLE holds a line in the queue
# The packer's region clock then runs in every cycle while the rest idles. This
# prices the ECO's idle dump with that gate's tree toggling, as an estimate.
eco1-idle-disabled:
	@$(MAKE) --no-print-directory check-idle $(ECO1_CHECK_VARS) RUNNING_GATES=u_packer_gate.u_icg \
	  POWER_DIR=$(ECO1_CHECKS_DIR)/power_disabled IDLE_VCD=$(ECO1_CHECKS_DIR)/power/idle_window.vcd \
	  WORKLOAD_VCD=$(ECO1_CHECKS_DIR)/power/workload_window.vcd

eco1-signoff: eco1-finish
	signoff run signoff/uop_cache_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_DIR)

# Worst paths of the ECO level's sign-off run, the ECO's own classes among them
eco1-path-report:
	@$(MAKE) --no-print-directory path-report PATHS_SIGNOFF_DIR=$(ECO1_SIGNOFF_DIR) PATHS_DIR=$(ECO1_DIR)/paths

# Pictures: the whole ECO layout, and a close-up with the new cells selected
ECO1_PICTURE_WIDTH ?= 900

eco1-pictures: $(ECO1_PNR_DIR)/9_finish.odb eco/eco1_picture.tcl
	@$(MAKE) --no-print-directory layout-picture PNR_DIR=$(ECO1_PNR_DIR) LAYOUT_PICTURE=$(ECO1_PNR_DIR)/uop_cache_layout.png
	env $(ECO1_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO1_PNR_DIR)/9_finish.def PICTURE_WIDTH=$(ECO1_PICTURE_WIDTH) \
	  PICTURE=$(abspath $(ECO1_PNR_DIR))/eco1_close_up.png $(OPENROAD) -gui -no_init -exit eco/eco1_picture.tcl \
	  > $(ECO1_PNR_DIR)/picture.log 2>&1 || { tail -n 5 $(ECO1_PNR_DIR)/picture.log; exit 1; }

# Hand-off views of the ECO level
eco1-views: eco1-finish
	@$(MAKE) --no-print-directory write-views PNR_DIR=$(ECO1_PNR_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR)

# make check-views reads back both levels' views.
ifeq ($(ECO1_NESTED),)
check-views: eco1-check-views
endif

eco1-check-views:
	@$(MAKE) --no-print-directory check-views ECO1_NESTED=1 VIEWS_DIR=$(ECO1_HANDOFF_DIR) CHECKS_DIR=$(ECO1_CHECKS_DIR)
