# Worst paths by class from the last sign-off run

# A report for run records, with no verdict. It reads the sign-off run's own
# inputs for each mode and corner, so it runs after make signoff and fails
# when an input is missing or a class matches no path.
OPENROAD ?= openroad
PATHS_SIGNOFF_DIR ?= build/signoff/$(LEVEL)
PATHS_DIR ?= $(LEVEL_BUILD)/paths
PATHS_RUNS ?= func_SS_setup func_SS_hold func_FF_setup func_FF_hold shift_SS_setup shift_FF_hold
PATHS_THREADS ?= 4

.PHONY: path-report path-report-run

path-report-run:

path-report: $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run)/table.txt)
	@cat $^ > $(PATHS_DIR)/summary.txt
	@cat $(PATHS_DIR)/summary.txt

$(PATHS_DIR)/%/table.txt: path-report-run
	@rm -f $@
	@mkdir -p $(@D)
	@echo "path-report: $(subst _, ,$*)"
	@set -- $(subst _, ,$*); \
	env SIGNOFF_DIR=$(PATHS_SIGNOFF_DIR) MODE=$$1 CORNER=$$2 CHECK=$$3 REPORT_DIR=$(@D) \
	  $(OPENROAD) -no_init -threads $(PATHS_THREADS) -exit scripts/worst_paths.tcl > $(@D)/run.log 2>&1 \
	  || { grep "^path report:" $(@D)/run.log || tail -n 5 $(@D)/run.log; exit 1; }

# Hold at FF, the flow's routed timing against sign-off's
# The route stage repairs hold to a margin that covers how much worse sign-off
# reads an end than the flow does. This measures that difference on the last
# sign-off run, for the ends that the route stage lists.
HOLD_COMPARE_FLOW ?= $(PNR_DIR)/8_route_hold_ends.rpt

.PHONY: hold-compare

hold-compare: $(PATHS_DIR)/func_FF_hold/table.txt $(PATHS_DIR)/shift_FF_hold/table.txt
	@$(PYTHON) scripts/hold_compare.py $(HOLD_COMPARE_FLOW) $(PATHS_DIR)/func_FF_hold/ends.rpt $(PATHS_DIR)/shift_FF_hold/ends.rpt \
	  > $(PATHS_DIR)/hold_compare.txt || { cat $(PATHS_DIR)/hold_compare.txt; exit 1; }
	@cat $(PATHS_DIR)/hold_compare.txt
