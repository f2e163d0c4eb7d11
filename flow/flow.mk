# Layout of uop_cache, from the synthesized netlist to GDS

# Levels
# The base level builds under build/, a derivative under build/LEVEL/, from the same
# synthesized netlist, with its own settings over the base's and its own pin file.
LEVELS := uop_cache uop_cache_short
LEVEL ?= uop_cache
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is not one of $(LEVELS))
endif
LEVEL_BUILD := $(if $(filter uop_cache,$(LEVEL)),build,build/$(LEVEL))
LEVEL_SETTINGS = $(if $(filter uop_cache,$(LEVEL)),,$(FLOW_DIR)/$(LEVEL).tcl)

PNR_THREADS ?= 4
PNR_DIR ?= $(LEVEL_BUILD)/pnr
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_NETLIST ?= build/synth/uop_cache.v
PNR_SDC ?= constraints/func.sdc
PNR_SENSOR_LEF ?= views/thermal_droop_sensor.lef
PNR_SENSOR_LIB ?= views/thermal_droop_sensor_ss.lib
PNR_SENSOR_FAST_LIB ?= views/thermal_droop_sensor_ff.lib
PNR_SENSOR_TYPICAL_LIB ?= views/thermal_droop_sensor_tt.lib
OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOW_DIR ?= flow
PNR_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) \
  NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SENSOR_LEF=$(PNR_SENSOR_LEF) SENSOR_LIB=$(PNR_SENSOR_LIB) \
  SENSOR_FAST_LIB=$(PNR_SENSOR_FAST_LIB) SENSOR_TYPICAL_LIB=$(PNR_SENSOR_TYPICAL_LIB) KLAYOUT=$(KLAYOUT) \
  PNR_HOOKS=$(PNR_HOOKS) LEVEL=$(LEVEL) LEVEL_SETTINGS=$(LEVEL_SETTINGS)

LAYOUT_STAGES = 1_floorplan 2_macros 3_pins 4_pdn 5_scan_swap 6_place 7_cts 8_route 9_finish
LAYOUT_COMMON = $(FLOW_DIR)/settings.tcl $(LEVEL_SETTINGS) $(PNR_HOOKS) $(PNR_SDC) $(wildcard constraints/*.sdc) $(PNR_SENSOR_LEF) $(PNR_SENSOR_LIB) $(PNR_SENSOR_FAST_LIB)

# Inputs of each stage, besides its script
1_floorplan_INPUTS = $(PNR_NETLIST)
2_macros_INPUTS = $(PNR_DIR)/1_floorplan.odb
3_pins_INPUTS = $(PNR_DIR)/2_macros.odb $(FLOW_DIR)/$(LEVEL).pins
4_pdn_INPUTS = $(PNR_DIR)/3_pins.odb
5_scan_swap_INPUTS = $(PNR_DIR)/4_pdn.odb
6_place_INPUTS = $(PNR_DIR)/5_scan_swap.odb $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spares_follow.tcl
7_cts_INPUTS = $(PNR_DIR)/6_place.odb
8_route_INPUTS = $(PNR_DIR)/7_cts.odb
9_finish_INPUTS = $(PNR_DIR)/8_route.odb

stage_script = $(FLOW_DIR)/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl

.PHONY: band-report derive-pins check-derived-pins floorplan place cts route finish layout-picture check-floorplan check-floorplan-def spare-report clean-layout handoff-views write-views FORCE

floorplan: $(PNR_DIR)/4_pdn.odb
place: $(PNR_DIR)/6_place.odb
cts: $(PNR_DIR)/7_cts.odb
route: $(PNR_DIR)/8_route.odb
finish: $(PNR_DIR)/9_finish.odb

# Stages rerun when the content of their inputs changes, not their dates.
$(foreach stage,$(LAYOUT_STAGES),$(eval $(PNR_DIR)/$(stage).hash: $(call stage_script,$(stage)) $($(stage)_INPUTS) $(LAYOUT_COMMON) FORCE))

$(PNR_DIR)/%.hash:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.hash
	@test -n "$(PNR)" || { echo "PNR, the place-and-route command, is not set"; exit 1; }
	@echo "layout: $*"
	@start=$$(date +%s); \
	env $(PNR_ENV) $(PNR) -no_init -threads $(PNR_THREADS) -exit $(call stage_script,$*) > $(PNR_DIR)/$*.log 2>&1 \
	  || { tail -n 40 $(PNR_DIR)/$*.log; exit 1; }; \
	echo "layout: $* took $$(( $$(date +%s) - start )) s"

# A derivative level's pin file comes from the base's and its own floorplan. The
# committed file must equal what the generator writes now.
DERIVED_PINS_CHECK ?= $(LEVEL_BUILD)/checks/pins/$(LEVEL).pins

derive-pins: $(PNR_DIR)/1_floorplan.odb
	@test -n "$(LEVEL_SETTINGS)" || { echo "derive-pins: $(LEVEL) is the base level, whose pins are frozen"; exit 1; }
	env $(PNR_ENV) PIN_OUTPUT=$(or $(PIN_OUTPUT),$(FLOW_DIR)/$(LEVEL).pins) $(PNR) -no_init -exit $(FLOW_DIR)/derive_pins.tcl \
	  > $(PNR_DIR)/derive_pins.log 2>&1 || { tail -n 5 $(PNR_DIR)/derive_pins.log; exit 1; }

check-derived-pins: $(PNR_DIR)/1_floorplan.odb
	@mkdir -p $(dir $(DERIVED_PINS_CHECK))
	@$(MAKE) --no-print-directory derive-pins PIN_OUTPUT=$(DERIVED_PINS_CHECK)
	@cmp $(DERIVED_PINS_CHECK) $(FLOW_DIR)/$(LEVEL).pins && echo "pins: $(FLOW_DIR)/$(LEVEL).pins is as generated" \
	  || { echo "pins: $(FLOW_DIR)/$(LEVEL).pins differs from what flow/derive_pins.tcl writes now"; exit 1; }

# Hand-off views
# Each mode's constraints and each corner's timing view come from a session of their
# own, so that no view is written from a session with the wrong mode or several
# corners loaded. The folder is emptied first, so that it holds one layout's views.
# The sensor's own views go beside them as the project wrote them. The shift models
# come after the functional ones, whose sessions write the parasitics that they read,
# and shift_model writes the constraints that they are timed in.
HANDOFF_DIR ?= $(LEVEL_BUILD)/handoff
HANDOFF_VIEWS = layout func shift shift_model SS TT FF SHIFT_SS SHIFT_TT SHIFT_FF
HANDOFF_SENSOR_VIEWS = $(PNR_SENSOR_LEF) $(PNR_SENSOR_LIB) $(PNR_SENSOR_TYPICAL_LIB) $(PNR_SENSOR_FAST_LIB) \
  models/thermal_droop_sensor.v

handoff-views: $(PNR_DIR)/9_finish.odb
	@$(MAKE) --no-print-directory write-views

# write-views takes the finished database as it stands, without bringing it up to date.
write-views:
	@test -n "$(PNR)" || { echo "PNR, the place-and-route command, is not set"; exit 1; }
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for view in $(HANDOFF_VIEWS); do \
	  echo "views: $$view"; \
	  env $(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) VIEW=$$view $(PNR) -no_init -threads $(PNR_THREADS) -exit $(FLOW_DIR)/views.tcl \
	    > $(HANDOFF_DIR)/views_$$view.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/views_$$view.log; exit 1; }; \
	done
	@cp $(HANDOFF_SENSOR_VIEWS) $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

# Pictures and checks by the open tools
PNR_PICTURE_STAGE ?= 9_finish
LAYOUT_PICTURE ?= $(PNR_DIR)/$(LEVEL)_layout.png

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(PNR_DIR)/$(PNR_PICTURE_STAGE).odb flow/picture.tcl
	env $(PNR_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR_DIR)/$(PNR_PICTURE_STAGE).def \
	  PICTURE=$(abspath $@) $(OPENROAD) -gui -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -n 5 $(PNR_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written, see $(PNR_DIR)/picture.log"; exit 1; }

# check-floorplan-def reads the placed DEF as it stands, without bringing the layout up to date.
FLOORPLAN_DEF ?= $(PNR_DIR)/6_place.def
# An ECO that connects spare cells gives their number, and the check takes them as logic.
SPARES_USED ?= 0

check-floorplan: $(PNR_DIR)/6_place.odb
	$(MAKE) check-floorplan-def

check-floorplan-def:
	env $(PNR_ENV) LAYOUT_DEF=$(FLOORPLAN_DEF) SPARES_USED=$(SPARES_USED) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Spare cells left for metal-only changes, by cluster, and one line for each cell in
# spares.tsv for the ECO stage. A DEF without spares fails.
SPARE_DEF ?= $(PNR_DIR)/9_finish.def
SPARE_REPORT_DIR ?= $(or $(CHECKS_DIR),build/checks)/spares

spare-report:
	@test -s $(SPARE_DEF) || { echo "spare report: cannot run, $(SPARE_DEF) is missing or empty"; exit 1; }
	@mkdir -p $(SPARE_REPORT_DIR) && rm -f $(SPARE_REPORT_DIR)/spares.tsv $(SPARE_REPORT_DIR)/clusters.txt
	@env $(PNR_ENV) LAYOUT_DEF=$(SPARE_DEF) REPORT_DIR=$(SPARE_REPORT_DIR) $(OPENROAD) -no_init -exit scripts/spare_report.tcl \
	  > $(SPARE_REPORT_DIR)/run.log 2>&1 || { grep "^spare report:" $(SPARE_REPORT_DIR)/run.log || tail -n 5 $(SPARE_REPORT_DIR)/run.log; exit 1; }
	@cat $(SPARE_REPORT_DIR)/clusters.txt

clean-layout:
	rm -rf $(PNR_DIR)

# West band density and M6 use over the macro columns at global route, for run records
BAND_STAGE ?= 7_cts
BAND_REPORT ?= $(LEVEL_BUILD)/checks/band/$(BAND_STAGE).txt

band-report:
	@mkdir -p $(dir $(BAND_REPORT))
	@env $(PNR_ENV) LAYOUT_DB=$(PNR_DIR)/$(BAND_STAGE).odb REPORT=$(BAND_REPORT) GLOBAL_ROUTE=1 \
	  $(PNR) -no_init -threads $(PNR_THREADS) -exit scripts/band_report.tcl > $(basename $(BAND_REPORT)).log 2>&1 \
	  || { tail -n 5 $(basename $(BAND_REPORT)).log; exit 1; }
	@cat $(BAND_REPORT)
