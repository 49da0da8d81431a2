SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: help
help:
	@echo "targets: bench bench-sizes four-state model cases ci-flow signoff"

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
