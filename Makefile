SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: help ci model cases signoff
help:
	@echo "targets: ci model cases bench bench-sizes four-state clamp-faults lock-faults clamp-cases part-place ci-flow"

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Both levels from RTL to GDS, the sign-off command on each, then the own checks.
signoff:
	bash scripts/signoff.sh

# REFERENCE MODEL
model:
	python3 -m pytest -q model

cases:
	python3 model/generate_cases.py

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include tb/faults.mk
-include tb/directed.mk
-include tools/top.mk
-include tools/model_check.mk
-include tools/timed_sim.mk
