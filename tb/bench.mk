BENCH_BUILD := $(BUILD)/bench
BENCH_JOBS := 4
BENCH_PERIOD_NS := 0.93
# Cases named p833_ are written for the 1.2 GHz grade and always run at its period.
BENCH_GRADE_PERIOD_NS := 0.833
BENCH_PLUSARGS ?=

BENCH_PACKAGE := rtl/pnc_pkg.sv
BENCH_RTL = $(filter-out $(BENCH_PACKAGE),$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := tb/pnc_fault_pkg.sv $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) tb/pnc_tb.sv
BENCH_CASES = $(patsubst tests/cases/%/stimulus.txt,%,$(wildcard tests/cases/*/stimulus.txt))
BENCH_TESTS ?= $(sort $(filter-out n6_% n10_%,$(BENCH_CASES)))
BENCH_GRADE_TESTS = $(sort $(filter p833_%,$(BENCH_CASES)))

BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb --top-module pnc_tb

.PHONY: bench bench-833 bench-sizes four-state

# BUILD ONE BENCH
# $(1) is the build folder, $(2) the sizing package to compile with.
define bench_build
	@mkdir -p $(1)
	@echo "building the bench in $(1)"
	@$(BENCH_VERILATOR) -Mdir $(1)/obj $(2) $(BENCH_SOURCES) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# RUN CASES
# Every case runs even after a failure, and the target fails if any run did.
# A run passes only when its last line of its own is BENCH PASS.
define bench_run
	@mkdir -p $(1)/logs
	@failed=""; \
	for test in $(2); do \
	  period=$(BENCH_PERIOD_NS); \
	  case $$test in p833_*) period=$(BENCH_GRADE_PERIOD_NS);; esac; \
	  start=$$(date +%s%N); \
	  timeout 300 $(1)/obj/Vpnc_tb +test=$$test $(BENCH_PLUSARGS) +period_ns=$$period > $(1)/logs/$$test.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(1)/logs/$$test.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/logs/$$test.log; then \
	    printf '%-28s pass %6d ms\n' $$test $$milliseconds; \
	  else \
	    printf '%-28s FAIL %6d ms  %s\n' $$test $$milliseconds $(1)/logs/$$test.log; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	(cd $(1)/logs && grep -h '^FIGURE' $(addsuffix .log,$(2))) 2>/dev/null || true; \
	if [ -z "$(strip $(2))" ]; then echo "no cases to run"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

bench:
	$(call bench_build,$(BENCH_BUILD),$(BENCH_PACKAGE))
	$(call bench_run,$(BENCH_BUILD),$(BENCH_TESTS))

# 1.2 GHZ GRADE
# The APB cases written for 833 ps, which sign-off's bench at 930 ps does not run.
bench-833:
	$(call bench_build,$(BENCH_BUILD),$(BENCH_PACKAGE))
	$(call bench_run,$(BENCH_BUILD),$(BENCH_GRADE_TESTS))

# SIZES
# The package is copied with another SUBBANDS_PER_PART, and the sed is checked to have matched.
$(BENCH_BUILD)/n%/pnc_pkg.sv: $(BENCH_PACKAGE)
	@mkdir -p $(dir $@)
	sed -E 's/(SUBBANDS_PER_PART = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'SUBBANDS_PER_PART = $*;' $@

bench-sizes: $(BENCH_BUILD)/n6/pnc_pkg.sv $(BENCH_BUILD)/n10/pnc_pkg.sv
	$(call bench_build,$(BENCH_BUILD)/n6,$(BENCH_BUILD)/n6/pnc_pkg.sv)
	$(call bench_run,$(BENCH_BUILD)/n6,n6_workload)
	$(call bench_build,$(BENCH_BUILD)/n10,$(BENCH_BUILD)/n10/pnc_pkg.sv)
	$(call bench_run,$(BENCH_BUILD)/n10,n10_workload n10_reset_release)

four-state:
	FOUR_STATE_BUILD=$(BUILD)/bench/four_state bash tools/four_state.sh
