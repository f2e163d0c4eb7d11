# Worst paths by class from the last sign-off run

# A report for run records, with no verdict. It reads the sign-off run's own
# inputs for each mode and corner, so it runs after make signoff and fails
# when an input is missing or a class matches no path.
OPENROAD ?= openroad
PATHS_SIGNOFF_DIR ?= build/signoff/uop_cache
PATHS_DIR ?= build/paths
PATHS_RUNS ?= func_SS_setup func_FF_hold shift_SS_setup shift_FF_hold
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
