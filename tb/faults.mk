CLAMP_FAULTS ?= tests/cases/clamp_faults
CLAMP_CASES ?= tests/cases
LOCK_FAULTS ?= tests/cases/lock_faults
FAULT_BUILD = $(BUILD)/faults
FAULT_JOBS ?= 4
FAULT_BENCH_JOBS ?= 2
FAULT_BENCH = $(MAKE) --no-print-directory -f tb/bench.mk SHELL=/bin/bash

.PHONY: clamp-faults lock-faults clamp-cases

# FAULT RUNS
# Each fault is applied to its own copy of rtl/, beside links to tb/ and tests/, and the copy's bench runs
# every case that make bench runs. A fault passes when a run fails. One that edits files outside rtl/, does
# not apply, does not build or survives fails the target, as does a failing bench that names no failed run
# and an empty folder. FAULT_JOBS faults run at a time, each bench built with FAULT_BENCH_JOBS jobs.
# $(1) is the folder of faults, $(2) the build folder and $(3) the verdict's name.
define fault_runs
	@faults=$$(ls $(abspath $(1))/*.patch 2>/dev/null); \
	if [ -z "$$faults" ]; then echo "no faults in $(1)"; echo "$(3) FAIL"; exit 1; fi; \
	mkdir -p $(abspath $(2)); \
	running=0; \
	for fault in $$faults; do \
	  if [ $$running -ge $(FAULT_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	  ( name=$$(basename $$fault .patch); \
	    copy=$(abspath $(2))/$$name; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r $(ROOT)/rtl $$copy/rtl; \
	    ln -s $(ROOT)/tb $(ROOT)/tests $$copy/; \
	    if grep -E '^(---|\+\+\+) ' $$fault | grep -qvE '^(---|\+\+\+) [ab]/rtl/'; then \
	      result="edits files outside rtl/"; \
	    elif ! patch -p1 --fuzz=0 -d $$copy < $$fault > $$copy/patch.log 2>&1; then \
	      result="does not apply, see $$copy/patch.log"; \
	    else \
	      $(FAULT_BENCH) -C $$copy BENCH_BUILD=$$copy/bench BENCH_JOBS=$(FAULT_BENCH_JOBS) bench > $$copy/bench.log 2>&1; \
	      status=$$?; \
	      runs=$$(sed -n 's/^failed://p' $$copy/bench.log); \
	      if [ ! -x $$copy/bench/obj/Vpnc_tb ]; then \
	        result="the bench does not build, see $$copy/bench.log"; \
	      elif [ $$status -eq 0 ]; then \
	        result="survives, every run passes"; \
	      elif [ -z "$$runs" ]; then \
	        result="the bench fails without a failed run, see $$copy/bench.log"; \
	      else \
	        result="caught by$$runs"; \
	      fi; \
	    fi; \
	    echo "$$result" > $$copy/result; \
	    echo "$$name: $$result" ) & \
	  running=$$((running + 1)); \
	done; \
	wait; \
	total=0; missed=""; \
	for fault in $$faults; do \
	  name=$$(basename $$fault .patch); \
	  total=$$((total + 1)); \
	  grep -q '^caught by ' $(abspath $(2))/$$name/result 2>/dev/null || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "$(3) FAIL:$$missed"; exit 1; fi; \
	echo "$(3) PASS: $$total of $$total caught"
endef

# CLAMP FAULTS
clamp-faults:
	$(call fault_runs,$(CLAMP_FAULTS),$(FAULT_BUILD)/$(notdir $(CLAMP_FAULTS:/=)),CLAMP FAULTS)

# LOCK FAULTS
lock-faults:
	$(call fault_runs,$(LOCK_FAULTS),$(FAULT_BUILD)/$(notdir $(LOCK_FAULTS:/=)),LOCK FAULTS)

# CLAMP CASES
# Every subband reaches the clamp's edges on I and Q in the cases, and no output reads -128.
clamp-cases:
	python3 scripts/clamp_cases.py --cases $(CLAMP_CASES)
