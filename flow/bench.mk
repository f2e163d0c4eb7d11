# Bench at the 0.96 GHz grade

# Part of the 2.0 grade may run at 0.96 GHz, and the ring crossing depends on
# the ratio of the clocks. Every bench run listed in design.json is simulated
# again on the RTL with the core clock at BENCH_960_PERIOD_NS, in place of the
# period that design.json gives it, and the ring clock at its own 5 ns. A run
# passes only if it exits 0, its last line is BENCH PASS, and its log holds no
# error or failed assertion, so a run that does not compile or stops early
# fails. Each run is a target of its own, so make -j runs them side by side.
BENCH_960_PERIOD_NS ?= 1.041667
BENCH_DIR ?= build/bench_960
BENCH_RTL_FILES ?= $(SIM_RTL_FILES)
BENCH_DESIGN ?= design.json
PYTHON ?= python3

bench_960_count := $(shell $(PYTHON) -c 'import json; print(len(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
bench_960_logs := $(foreach run,$(shell seq 1 $(or $(bench_960_count),0)),$(BENCH_DIR)/run$(run).log)

.PHONY: bench-960 bench-960-inputs bench-960-selftest

bench-960: bench-960-inputs $(bench_960_logs)
	@$(call verdict,$(bench_960_judge),$(BENCH_DIR)/verdict.log,BENCH-960)

bench-960-inputs:
	$(need_sim)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' "-v $(CELL_MODELS)" $(BENCH_RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/bench.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' | sed 's/ *+period_ns=[0-9.]*//' \
	  > $(BENCH_DIR)/runs.txt || { echo "BENCH-960 FAIL: cannot read the bench runs from $(BENCH_DESIGN)"; exit 1; }

# Line N of runs.txt holds the plusargs of run N.
$(BENCH_DIR)/run%.log: bench-960-inputs
	@plusargs="$$(sed -n '$*p' $(BENCH_DIR)/runs.txt)"; \
	$(SIM) -f $(BENCH_DIR)/bench.f --top uop_cache_tb $$plusargs +period_ns=$(BENCH_960_PERIOD_NS) > $@ 2>&1; \
	echo $$? > $(BENCH_DIR)/run$*.exit; \
	result="$$(grep '^BENCH ' $@ | tail -n 1)"; \
	echo "bench-960: $$plusargs: $${result:-$$(tail -n 1 $@)}$$(grep -m 1 '^ERROR' $@ | sed 's/^/, first /')"

bench_960_judge = ( failed=""; failures=0; count=0; \
  while read -r plusargs; do \
    count=$$((count + 1)); log=$(BENCH_DIR)/run$$count.log; \
    if [ "$$(cat $(BENCH_DIR)/run$$count.exit 2>/dev/null)" != 0 ] || [ "$$(tail -n 1 $$log 2>/dev/null)" != "BENCH PASS" ] \
      || grep -q -e "BENCH FAIL" -e "ERROR" -e '$$error' -e "[Aa]ssertion" $$log; then \
      failures=$$((failures + 1)); failed="$$failed, $$plusargs ($$log)"; fi; \
  done < $(BENCH_DIR)/runs.txt; \
  if [ $$count -eq 0 ]; then echo "BENCH-960 FAIL: $(BENCH_DESIGN) lists no bench runs"; exit 1; fi; \
  if [ $$failures -gt 0 ]; then echo "BENCH-960 FAIL: $$failures of $$count runs at $(BENCH_960_PERIOD_NS) ns: $${failed\#, }"; exit 1; fi; \
  echo "BENCH-960 PASS: $$count runs at $(BENCH_960_PERIOD_NS) ns" )

# Bench on bad designs
# The bench must fail on a sensor interface whose DISABLE takes effect a cycle
# late or a cycle early, and say that the write missed its cycle.
bench-960-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@$(call expect_fail,bench-960 BENCH_DIR=$(CHECKS_DIR)/selftest/bench_late \
	  BENCH_RTL_FILES="$(filter-out rtl/sensor_if.v,$(SIM_RTL_FILES)) $(CASES)/sensor_if_disable_late.v",bench_late,CACHE_CTRL write performed in cycle [0-9]*)
	@$(call expect_fail,bench-960 BENCH_DIR=$(CHECKS_DIR)/selftest/bench_early \
	  BENCH_RTL_FILES="$(filter-out rtl/sensor_if.v,$(SIM_RTL_FILES)) $(CASES)/sensor_if_disable_early.v",bench_early,CACHE_CTRL write performed in cycle [0-9]*)
	@echo "BENCH-960 SELFTEST PASS: the bench failed on a DISABLE a cycle late and a cycle early"

# Saturation test on counters that wrap
# Each copy of the line queue ties one counter's full term low (for
# drop_duplicate also the term of its two-event step), so that the counter
# wraps as it did up to release 2.1. The saturation test alone runs on each copy
# at the 0.96 GHz grade's period and must fail on the first STATUS read that
# shows the wrap.
SATURATE_DIR = $(CHECKS_DIR)/selftest/saturate

saturate_wrap_copy = sed "s/\(wire $(1)_\(full\|high\)\) = .*;/\1 = 1'b0;/" rtl/fill_line_queue.v \
  > $(SATURATE_DIR)/fill_line_queue_$(1).v; \
  if cmp -s rtl/fill_line_queue.v $(SATURATE_DIR)/fill_line_queue_$(1).v; then \
  echo "BENCH SATURATE SELFTEST FAIL: no full term of $(1) found in rtl/fill_line_queue.v"; exit 1; fi

saturate_wrap_bench = $(call expect_fail,bench-960 BENCH_DIR=$(SATURATE_DIR)/$(1) BENCH_DESIGN=$(SATURATE_DIR)/saturate.json \
  BENCH_RTL_FILES="$(filter-out rtl/fill_line_queue.v,$(SIM_RTL_FILES)) $(SATURATE_DIR)/fill_line_queue_$(1).v",saturate_$(1),$(2))

.PHONY: bench-saturate-selftest

bench-saturate-selftest:
	@mkdir -p $(SATURATE_DIR)
	@echo '{"bench": {"plusargs": ["+test=status_saturate"]}}' > $(SATURATE_DIR)/saturate.json
	@$(call saturate_wrap_copy,installed)
	@$(call saturate_wrap_bench,installed,STATUS installed read [0-9]* after further events)
	@$(call saturate_wrap_copy,drop_full)
	@$(call saturate_wrap_bench,drop_full,STATUS drop_full read [0-9]* after further events)
	@$(call saturate_wrap_copy,drop_overflow)
	@$(call saturate_wrap_bench,drop_overflow,STATUS drop_overflow read [0-9]* after further events)
	@$(call saturate_wrap_copy,drop_duplicate)
	@$(call saturate_wrap_bench,drop_duplicate,STATUS drop_duplicate read 0 after two events from 254)
	@echo "BENCH SATURATE SELFTEST PASS: the saturation test failed on each of the four counters wrapping"
