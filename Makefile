SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: help ci model cases
help:
	@echo "targets: ci model cases bench bench-sizes four-state part-place ci-flow"

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# REFERENCE MODEL
model:
	python3 -m pytest -q model

cases:
	python3 model/generate_cases.py

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include tools/top.mk
