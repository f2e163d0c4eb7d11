# ECO 2 (release 2.2): saturating STATUS counters, made in metal on the routed release 2.1 database

ECO2_PATCHES := eco/rtl.patch eco/bench.patch
ECO2_PNR_DIR := $(ECO2_DIR)/pnr
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_HANDOFF_DIR := build/handoff_eco2
ECO2_SIGNOFF_DIR := build/signoff/uop_cache_eco2

.PHONY: eco2-bench-960 eco2-bench-selftest eco2-check-selftest eco2-idle-detail eco2-masks eco2-source eco2-synth eco2-layout eco2-finish eco2-checks eco2-signoff eco2-path-report eco2-pictures \
  eco2-views eco2-check-views eco2-spare-report eco2-check-floorplan

# Patched copy of the sources
# The release's RTL, bench and design.json stay as they are. Their copies in
# $(ECO2_DIR) get the patches, and the copy of design.json then names the copies.
ECO2_SOURCE_STAMP := $(ECO2_DIR)/source.stamp
ECO2_BASE_FILES := $(wildcard rtl/*.v tb/*.sv) design.json

$(ECO2_SOURCE_STAMP): $(ECO2_BASE_FILES) $(ECO2_PATCHES) eco/eco2.mk
	@rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/design.json && mkdir -p $(ECO2_DIR)
	@cp -r rtl tb design.json $(ECO2_DIR)/
	@for patch in $(ECO2_PATCHES); do patch --quiet --forward -p1 -d $(ECO2_DIR) < $$patch || exit 1; done
	@sed -i -e 's|"rtl/|"$(ECO2_DIR)/rtl/|' -e 's|"tb/|"$(ECO2_DIR)/tb/|' $(ECO2_DIR)/design.json
	@touch $@
	@echo "eco2: patched sources in $(ECO2_DIR)"

$(ECO2_RTL_FILES) $(ECO2_BENCH_FILES) $(ECO2_DIR)/design.json: $(ECO2_SOURCE_STAMP)
	@test -s $@

eco2-source: $(ECO2_SOURCE_STAMP)

eco2-synth: $(ECO2_SYNTH_NETLIST)

# Layout ECO
# The stage starts from the release's finished database, with its fill, and
# takes its spare cells from the spare report of the release's DEF. It writes a
# routed database of its own, which the release's finish stage then streams.
ECO2_SPARES := $(CHECKS_DIR)/spares/spares.tsv
ECO2_LAYOUT_INPUTS := $(PNR_DIR)/9_finish.odb $(PNR_DIR)/8_route.spef $(ECO2_SPARES) eco/eco2_layout.tcl $(LAYOUT_COMMON)
ECO2_ENV = $(PNR_ENV) RESULTS_DIR=$(ECO2_PNR_DIR) START_DB=$(PNR_DIR)/9_finish.odb START_SPEF=$(PNR_DIR)/8_route.spef \
  SPARES_TSV=$(ECO2_SPARES)

$(ECO2_SPARES): $(PNR_DIR)/9_finish.odb
	@$(MAKE) --no-print-directory spare-report SPARE_DEF=$(PNR_DIR)/9_finish.def SPARE_REPORT_DIR=$(@D) > /dev/null
	@test -s $@

ECO2_LAYOUT_RUN = env $(ECO2_ENV) $(PNR) -no_init -threads $(PNR_THREADS) -exit eco/eco2_layout.tcl \
  > $(ECO2_PNR_DIR)/8_route.log 2>&1 || { tail -n 40 $(ECO2_PNR_DIR)/8_route.log; exit 1; }

$(ECO2_PNR_DIR)/8_route.odb: $(ECO2_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	@echo "eco2: layout"
	@$(call redo_if_changed,$(@D)/8_route.sha256,$(ECO2_LAYOUT_RUN))
	@grep "^eco2:" $(ECO2_PNR_DIR)/8_route.log | tail -n 12

ECO2_FINISH_RUN = env $(ECO2_ENV) $(PNR) -no_init -threads $(PNR_THREADS) -exit $(FLOW_DIR)/finish.tcl \
  > $(ECO2_PNR_DIR)/9_finish.log 2>&1 || { tail -n 40 $(ECO2_PNR_DIR)/9_finish.log; exit 1; }

$(ECO2_PNR_DIR)/9_finish.odb: $(ECO2_PNR_DIR)/8_route.odb $(FLOW_DIR)/finish.tcl $(LAYOUT_COMMON)
	@echo "eco2: finish"
	@$(call redo_if_changed,$(@D)/9_finish.sha256,$(ECO2_FINISH_RUN))

eco2-layout: $(ECO2_PNR_DIR)/8_route.odb

eco2-finish: $(ECO2_PNR_DIR)/9_finish.odb $(ECO2_SYNTH_NETLIST)

# Number of spare cells that the stage connected, from its log
eco2_spares_used = $$(sed -n 's/^eco2: \([0-9][0-9]*\) spare cells connected$$/\1/p' $(ECO2_PNR_DIR)/8_route.log)

# Project checks on the ECO level
# The same checks as the release's, on the patched RTL and bench, the ECO's
# netlist and parasitics. The four-state check runs on the ECO's own netlist, as
# the fix exists only there. The chains are the release's, as the stitching step
# logged them.
ECO2_CHECK_VARS = PNR_DIR=$(ECO2_PNR_DIR) XPROP_NETLIST=$(ECO2_PNR_DIR)/uop_cache.v CHECKS_DIR=$(ECO2_CHECKS_DIR) \
  SIM_RTL_FILES="$(filter-out %/thermal_droop_sensor.v,$(ECO2_RTL_FILES))" BENCH_FILES="$(ECO2_BENCH_FILES)" \
  STITCH_LOG=$(PNR_DIR)/6_place.log IR_REPORT=$(ECO2_SIGNOFF_DIR)/report.json

eco2-checks: $(ECO2_SOURCE_STAMP) eco2-check-floorplan eco2-spare-report
	@$(MAKE) --no-print-directory checks $(ECO2_CHECK_VARS)

# Idle power of the ECO's netlist by group, from the idle window that eco2-checks wrote
eco2-idle-detail:
	@$(MAKE) --no-print-directory idle-detail $(ECO2_CHECK_VARS)

# The floorplan check and the spare report on the ECO's layout, with the spares
# that the stage connected taken as logic
eco2-check-floorplan: $(ECO2_PNR_DIR)/9_finish.odb
	@$(MAKE) --no-print-directory check-floorplan-def FLOORPLAN_DEF=$(ECO2_PNR_DIR)/9_finish.def SPARES_USED=$(eco2_spares_used)

eco2-spare-report: $(ECO2_PNR_DIR)/9_finish.odb
	@$(MAKE) --no-print-directory spare-report SPARE_DEF=$(ECO2_PNR_DIR)/9_finish.def SPARE_REPORT_DIR=$(ECO2_CHECKS_DIR)/spares

# The bench on the patched RTL at the 0.96 GHz grade's period
eco2-bench-960: $(ECO2_SOURCE_STAMP)
	@$(MAKE) --no-print-directory bench-960 BENCH_DIR=$(ECO2_DIR)/bench_960 BENCH_DESIGN=$(ECO2_DIR)/design.json \
	  BENCH_RTL_FILES="$(filter-out %/thermal_droop_sensor.v,$(ECO2_RTL_FILES))" BENCH_FILES="$(ECO2_BENCH_FILES)"

# Bench on counters that wrap
# Each copy of the patched line queue ties one counter's full term low (for
# drop_duplicate also the term of its two-event step), so that counter wraps as
# in release 2.1. The saturation test alone runs on it at the 0.96 GHz grade's
# period and must fail on the first STATUS read that shows the wrap.
ECO2_SELFTEST_DIR := $(ECO2_DIR)/selftest

eco2_wrap_copy = sed "s/\(wire $(1)_\(full\|high\)\) = .*;/\1 = 1'b0;/" $(ECO2_DIR)/rtl/fill_line_queue.v \
  > $(ECO2_SELFTEST_DIR)/fill_line_queue_$(1).v; \
  if cmp -s $(ECO2_DIR)/rtl/fill_line_queue.v $(ECO2_SELFTEST_DIR)/fill_line_queue_$(1).v; then \
  echo "ECO2 BENCH SELFTEST FAIL: no full term of $(1) found in $(ECO2_DIR)/rtl/fill_line_queue.v"; exit 1; fi

eco2_wrap_bench = $(call expect_fail,bench-960 BENCH_DIR=$(ECO2_SELFTEST_DIR)/$(1) BENCH_DESIGN=$(ECO2_SELFTEST_DIR)/saturate.json \
  BENCH_RTL_FILES="$(filter-out %/thermal_droop_sensor.v %/fill_line_queue.v,$(ECO2_RTL_FILES)) $(ECO2_SELFTEST_DIR)/fill_line_queue_$(1).v" \
  BENCH_FILES="$(ECO2_BENCH_FILES)",eco2_wrap_$(1),$(2))

eco2-bench-selftest: $(ECO2_SOURCE_STAMP)
	@mkdir -p $(ECO2_SELFTEST_DIR) $(CHECKS_DIR)/selftest
	@echo '{"bench": {"plusargs": ["+test=status_saturate"]}}' > $(ECO2_SELFTEST_DIR)/saturate.json
	@$(call eco2_wrap_copy,installed)
	@$(call eco2_wrap_bench,installed,STATUS installed read [0-9]* after further events)
	@$(call eco2_wrap_copy,drop_full)
	@$(call eco2_wrap_bench,drop_full,STATUS drop_full read [0-9]* after further events)
	@$(call eco2_wrap_copy,drop_overflow)
	@$(call eco2_wrap_bench,drop_overflow,STATUS drop_overflow read [0-9]* after further events)
	@$(call eco2_wrap_copy,drop_duplicate)
	@$(call eco2_wrap_bench,drop_duplicate,STATUS drop_duplicate read 0 after two events from 254)
	@echo "ECO2 BENCH SELFTEST PASS: the saturation test failed on each of the four counters wrapping"

# The floorplan check must lose a chain where a scan input gate's inverted scan
# enable has no driver, since that gate then no longer passes the chain.
eco2-check-selftest: $(ECO2_PNR_DIR)/9_finish.odb
	@mkdir -p $(ECO2_CHECKS_DIR)/selftest
	@awk '!done && /^    - eco2_scan_en_n_/ {sub(/ \( [^ ]+ Y \)/, ""); done = 1} {print}' $(ECO2_PNR_DIR)/9_finish.def \
	  > $(ECO2_CHECKS_DIR)/selftest/scan_enable_open.def
	@if cmp -s $(ECO2_PNR_DIR)/9_finish.def $(ECO2_CHECKS_DIR)/selftest/scan_enable_open.def; then \
	  echo "ECO2 CHECK SELFTEST FAIL: no inverted scan enable found in $(ECO2_PNR_DIR)/9_finish.def"; exit 1; fi
	@$(call expect_fail,check-floorplan-def FLOORPLAN_DEF=$(ECO2_CHECKS_DIR)/selftest/scan_enable_open.def \
	  SPARES_USED=$(eco2_spares_used) CHECKS_DIR=$(ECO2_CHECKS_DIR),eco2_scan_enable_open,FAIL chain [0-9]* breaks after)
	@echo "ECO2 CHECK SELFTEST PASS: the floorplan check lost the chain through an undriven scan input gate"

eco2-signoff: eco2-finish
	signoff run signoff/uop_cache_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_DIR)

# Masks that the fix changed: the sign-off command's frozen check, with every metal
# and via layer held, on a copy of the ECO level's configuration in the build folder
ECO2_ALL_LAYERS := "V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"

eco2-masks: eco2-finish
	@mkdir -p $(ECO2_DIR)
	@sed 's/^layers = .*/layers = [$(ECO2_ALL_LAYERS)]/' signoff/uop_cache_eco2.toml > $(ECO2_DIR)/uop_cache_eco2_masks.toml
	@grep -q '^layers = \["V0"' $(ECO2_DIR)/uop_cache_eco2_masks.toml || { echo "eco2-masks: no layers line in signoff/uop_cache_eco2.toml"; exit 1; }
	-signoff run $(ECO2_DIR)/uop_cache_eco2_masks.toml --only frozen --out $(ECO2_DIR)/masks > $(ECO2_DIR)/masks.log 2>&1
	@$(PYTHON) -c 'import json, sys; items = [item for item in json.load(open(sys.argv[1]))["checks"]["frozen"]["items"] \
	  if item["name"].startswith("layer/")]; assert items, "no layer items"; \
	  print("\n".join("%-10s %s" % (item["name"][6:], item["text"][:60]) for item in items))' $(ECO2_DIR)/masks/report.json

# Worst paths of the ECO level's sign-off run
eco2-path-report:
	@$(MAKE) --no-print-directory path-report PATHS_SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) PATHS_DIR=$(ECO2_DIR)/paths

# Pictures: the whole ECO layout, and a close-up of the counters and the connected spares
ECO2_PICTURE_WIDTH ?= 900

eco2-pictures: $(ECO2_PNR_DIR)/9_finish.odb eco/eco2_picture.tcl
	@$(MAKE) --no-print-directory -o $(ECO2_PNR_DIR)/9_finish.odb layout-picture PNR_DIR=$(ECO2_PNR_DIR) \
	  LAYOUT_PICTURE=$(ECO2_PNR_DIR)/uop_cache_layout.png
	env $(ECO2_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_PNR_DIR)/9_finish.def PICTURE_WIDTH=$(ECO2_PICTURE_WIDTH) \
	  PICTURE=$(abspath $(ECO2_PNR_DIR))/eco2_close_up.png $(OPENROAD) -gui -no_init -exit eco/eco2_picture.tcl \
	  > $(ECO2_PNR_DIR)/picture.log 2>&1 || { tail -n 5 $(ECO2_PNR_DIR)/picture.log; exit 1; }

# Hand-off views of the ECO level
eco2-views: eco2-finish
	@$(MAKE) --no-print-directory write-views PNR_DIR=$(ECO2_PNR_DIR) HANDOFF_DIR=$(ECO2_HANDOFF_DIR)

# make check-views reads back both levels' views.
ifeq ($(ECO2_NESTED),)
check-views: eco2-check-views
endif

eco2-check-views:
	@$(MAKE) --no-print-directory check-views ECO2_NESTED=1 VIEWS_DIR=$(ECO2_HANDOFF_DIR) CHECKS_DIR=$(ECO2_CHECKS_DIR)
