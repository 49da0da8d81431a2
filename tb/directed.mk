DIRECTED_RTL ?= rtl
DIRECTED_BUILD = $(BUILD)/directed
DIRECTED_JOBS := 4
DIRECTED_TIMEOUT := 280

DIRECTED_PACKAGE = $(DIRECTED_RTL)/pnc_pkg.sv
DIRECTED_RTL_SOURCES = $(DIRECTED_PACKAGE) $(filter-out $(DIRECTED_PACKAGE),$(sort $(wildcard $(DIRECTED_RTL)/*.sv)))
DIRECTED_MODELS := tb/pnc_fault_pkg.sv $(sort $(wildcard tb/models/*.sv))

DIRECTED_VERILATOR := verilator --binary --timing --assert -j $(DIRECTED_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb

.PHONY: commit-reset

# COMMIT AND CORE RESET
# A failed assertion would end the run at its first trial, so the error limit
# lets every trial run. Any assertion or ERROR line in a log fails that run.
COMMIT_RESET_BUILD = $(DIRECTED_BUILD)/commit_reset
COMMIT_RESET_PERIODS := 0.93 0.833

commit-reset:
	@test -f $(DIRECTED_PACKAGE) || { echo "no pnc_pkg.sv in $(DIRECTED_RTL)"; exit 1; }
	@mkdir -p $(COMMIT_RESET_BUILD)/logs
	@echo "building the commit reset bench on $(DIRECTED_RTL) in $(COMMIT_RESET_BUILD)"
	@$(DIRECTED_VERILATOR) --top-module pnc_commit_reset_tb -Mdir $(COMMIT_RESET_BUILD)/obj \
	  $(DIRECTED_RTL_SOURCES) $(DIRECTED_MODELS) tb/pnc_commit_reset_tb.sv \
	  > $(COMMIT_RESET_BUILD)/build.log 2>&1 || { tail -n 30 $(COMMIT_RESET_BUILD)/build.log; exit 1; }
	@failed=""; \
	for period in $(COMMIT_RESET_PERIODS); do \
	  log=$(COMMIT_RESET_BUILD)/logs/period_$$period.log; \
	  start=$$(date +%s); \
	  timeout $(DIRECTED_TIMEOUT) $(COMMIT_RESET_BUILD)/obj/Vpnc_commit_reset_tb +period_ns=$$period +verilator+error+limit+1000000 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  assertions=$$(grep -c 'Assertion failed' $$log); \
	  summary=$$(grep ' trials, ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "COMMIT RESET PASS" ] && ! grep -qE '%Error|^ERROR' $$log; then \
	    echo "commit-reset at $$period ns pass in $$seconds s: $$summary"; \
	  else \
	    echo "commit-reset at $$period ns FAIL in $$seconds s, exit $$status, $$assertions assertion failures: $${summary:-no summary}, see $$log"; \
	    failed="$$failed $$period"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "commit-reset failed at:$$failed ns"; exit 1; fi
