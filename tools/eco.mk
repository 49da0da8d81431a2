# SYMMETRIC CLAMP ECO
# Release 1.6 saturates every output component to [-127, 127], bypass symbols too, as a metal-only ECO on
# spare cells. The RTL, model, case generator and clamp faults are eco/symmetric_clamp.patch, applied to a
# copy in ECO_SOURCE, never to the checkout, whose sources stay release 1.5's.
ECO_SOURCE = $(BUILD)/eco/source
ECO_PATCH = eco/symmetric_clamp.patch

# PATCHED COPY
# The tree's RTL, testbench, model, cases and design files with the patch on top. The copy's design files
# name the copy's files, and its generator writes every case again.
.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -c rtl tb model tests designs | tar -x -C $(ECO_SOURCE)
	patch -p1 -s --fuzz=0 -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco_source.py --source $(ECO_SOURCE) --root $(ROOT)

# BENCH
# The bench's make include, run inside the copy, so that it builds the patched RTL and reads the copy's
# cases. BENCH_TESTS, BENCH_JOBS and BENCH_PERIOD_NS pass through as for make bench.
ECO_BENCH = $(MAKE) --no-print-directory -f tb/bench.mk SHELL=/bin/bash

.PHONY: eco-bench eco-model
eco-bench:
	test -s $(ECO_SOURCE)/designs/pnc_top.json
	$(ECO_BENCH) -C $(ECO_SOURCE) BENCH_BUILD=$(BUILD)/eco/bench bench

eco-model:
	python3 -m pytest -q $(ECO_SOURCE)/model

# CLAMP CASES
# Every subband reaches the clamp's edges on I and Q in the copy's cases, and no output reads -128.
.PHONY: eco-clamp-cases
eco-clamp-cases:
	python3 scripts/clamp_cases.py --cases $(ECO_SOURCE)/tests/cases

# FAULTS ON A PATCHED COPY
# Each fault changes the new logic, on a copy of the patched RTL that runs every case of the copy. A
# fault passes the check when a run fails. One that does not apply, or whose bench does not build, fails
# it, as does an empty folder. $(1) is the patched copy, $(2) the folder of faults, $(3) the build folder
# and $(4) the verdict's name.
define fault_runs
	@faults=$$(ls $(2)/*.patch 2>/dev/null); \
	if [ -z "$$faults" ]; then echo "no faults in $(2)"; echo "$(4) FAIL"; exit 1; fi; \
	total=0; missed=""; \
	for fault in $$faults; do \
	  name=$$(basename $$fault .patch); \
	  copy=$(abspath $(3))/$$name; \
	  total=$$((total + 1)); \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r $(abspath $(1))/rtl $$copy/rtl; \
	  ln -s $(abspath $(1))/tb $(abspath $(1))/tests $$copy/; \
	  if ! patch -p1 --fuzz=0 -d $$copy < $$fault > $$copy/patch.log 2>&1; then \
	    echo "$$name: does not apply, see $$copy/patch.log"; missed="$$missed $$name"; continue; \
	  fi; \
	  $(ECO_BENCH) -C $$copy BENCH_BUILD=$$copy/bench bench > $$copy/bench.log 2>&1; \
	  status=$$?; \
	  if [ ! -x $$copy/bench/obj/Vpnc_tb ]; then \
	    echo "$$name: the bench does not build, see $$copy/bench.log"; missed="$$missed $$name"; \
	  elif [ $$status -eq 0 ]; then \
	    echo "$$name: survives, every run passes"; missed="$$missed $$name"; \
	  else \
	    echo "$$name: caught by$$(sed -n 's/^failed://p' $$copy/bench.log)"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "$(4) FAIL:$$missed"; exit 1; fi; \
	echo "$(4) PASS: $$total of $$total caught"
endef

# CLAMP FAULTS
ECO_FAULTS ?= $(ECO_SOURCE)/tests/cases/clamp_faults
ECO_FAULT_BUILD = $(BUILD)/eco/faults

.PHONY: eco-clamp-faults
eco-clamp-faults:
	$(call fault_runs,$(ECO_SOURCE),$(ECO_FAULTS),$(ECO_FAULT_BUILD),CLAMP FAULTS)

# PATCHED SYNTHESIS
# The patched partition, synthesized as the release's partition is, into the ECO's run folder. It is the
# ECO configurations' files.synth: sign-off proves the edited layout equal to it.
ECO_RUN = clamp
ECO_PART_DIR = $(BUILD)/flow/pnc_part/$(ECO_RUN)
ECO_PART_RESULTS = $(ECO_PART_DIR)/results/asap7/pnc_part/base
ECO_PART_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/designs/pnc_part.json"))["files"]))' 2>/dev/null)

.PHONY: eco-part-synth
eco-part-synth:
	test -s $(ECO_SOURCE)/designs/pnc_part.json
	$(MAKE) --no-print-directory part-synth PART_RUN=$(ECO_RUN) PART_FILES="$(ECO_PART_FILES)"

# EDIT ON METAL
# One laypnr session on a copy of release 1.5's routed partition reconnects the spares and routes the
# changed nets (eco/symmetric_clamp.tcl), then the flow's final report, SPEF and GDS merge run from its
# 6_1_fill.odb. Release 1.5's results stay as they are.
ECO_PART_FLOW = CLOCK_PERIOD=$(LAYOUT_PERIOD) $(MAKE) --no-print-directory -C $(ECO_PART_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pnc_part/config.mk WORK_HOME=$(ECO_PART_DIR) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(ECO_PART_DIR)/synth/pnc_part.v NUM_CORES=$(NUM_CORES)

.PHONY: eco-part-layout
eco-part-layout:
	test -s $(PART_RESULTS)/6_final.odb
	test -s $(ECO_PART_DIR)/synth/pnc_part.v
	rm -rf $(ECO_PART_DIR)/results $(ECO_PART_DIR)/logs $(ECO_PART_DIR)/reports $(ECO_PART_DIR)/objects
	mkdir -p $(ECO_PART_RESULTS) $(ECO_PART_DIR)/logs/asap7/pnc_part/base $(ECO_PART_DIR)/reports/asap7/pnc_part/base
	cp $(PART_RESULTS)/6_final.odb $(ECO_PART_RESULTS)/eco_start.odb
	cp $(PART_RESULTS)/6_final.sdc $(ECO_PART_RESULTS)/eco_start.sdc
	cp $(PART_RESULTS)/6_final.def $(ECO_PART_RESULTS)/eco_start.def
	$(ECO_PART_FLOW) run RUN_SCRIPT=$(ROOT)/eco/symmetric_clamp.tcl RUN_LOG_NAME_STEM=6_0_eco_clamp
	test -s $(ECO_PART_RESULTS)/6_1_fill.odb
	$(ECO_PART_FLOW) do-6_final.sdc do-6_report do-gds
	test -s $(ECO_PART_RESULTS)/6_final.gds

# TOP OF THE ECO
# The top's database is release 1.5's. Its run folder takes copies of the routed top's results and the
# partition views written from the ECO's layout and its sign-off extraction (ECO_PART_SIGNOFF). Its DEF is
# written from the copied database by laypnr, since sign-off refuses a byte-identical copy of the
# release's DEF as the final layout ("frozen.start is the final layout itself"), and the GDS is merged
# again with the ECO's partition.
ECO_TOP_DIR = $(BUILD)/flow/pnc_top/$(ECO_RUN)
ECO_TOP_RESULTS = $(ECO_TOP_DIR)/results/asap7/pnc_top/base
ECO_PART_SIGNOFF ?= $(BUILD)/signoff/pnc_part_clamp
ECO_TOP_FLOW = $(MAKE) --no-print-directory -C $(ECO_TOP_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pnc_top/config.mk WORK_HOME=$(ECO_TOP_DIR) PART_VIEWS=$(ECO_TOP_DIR)/abstract \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(TOP_NETLIST) NUM_CORES=$(TOP_CORES) \
  PART_GDS=$(ECO_TOP_DIR)/abstract/pnc_part.gds

.PHONY: eco-top
eco-top:
	test -s $(TOP_RESULTS)/6_final.odb
	test -s $(ECO_PART_SIGNOFF)/parasitics/SS.spef
	rm -rf $(ECO_TOP_DIR)
	$(MAKE) --no-print-directory top-abstract TOP_RUN=$(ECO_RUN) TOP_PART_RESULTS=$(abspath $(ECO_PART_RESULTS)) \
	  TOP_PART_SIGNOFF=$(abspath $(ECO_PART_SIGNOFF))
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_DIR)/logs/asap7/pnc_top/base $(ECO_TOP_DIR)/reports/asap7/pnc_top/base
	for file in 1_2_yosys.v 1_2_yosys.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.v 6_final.sdc 6_final.spef; do \
	  cp $(TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/ || exit 1; \
	done
	ODB=$(ECO_TOP_RESULTS)/6_final.odb DEF=$(ECO_TOP_RESULTS)/6_final.def $(LAYPNR) -threads $(TOP_CORES) -exit \
	  eco/top_def.tcl > $(ECO_TOP_DIR)/logs/asap7/pnc_top/base/6_0_top_def.log 2>&1
	test -s $(ECO_TOP_RESULTS)/6_final.def
	$(ECO_TOP_FLOW) do-gds
	$(MAKE) --no-print-directory top-labels TOP_RUN=$(ECO_RUN)

# FOUR STATES ON THE PATCHED COPY
.PHONY: eco-four-state
eco-four-state:
	FOUR_STATE_BUILD=$(BUILD)/eco/four_state FOUR_STATE_TB=$(ECO_SOURCE)/tb bash tools/four_state.sh $(ECO_SOURCE)/rtl

# VIEWS OF THE ECO
# The ECO's views are compared with release 1.5's of the same run (VIEWS_RELEASE), copied here without the
# writer's comment line at the head of each LEF, under the ECO's list of planned differences.
VIEWS_RELEASE ?= $(BUILD)/views
ECO_VIEWS_REFERENCE = $(BUILD)/eco/views_reference

.PHONY: eco-views-reference
eco-views-reference:
	rm -rf $(ECO_VIEWS_REFERENCE)
	mkdir -p $(ECO_VIEWS_REFERENCE)
	tail -n +2 $(VIEWS_RELEASE)/pnc_top/pnc_top.lef > $(ECO_VIEWS_REFERENCE)/pnc_top.lef
	tail -n +2 $(VIEWS_RELEASE)/pnc_part/pnc_part.lef > $(ECO_VIEWS_REFERENCE)/pnc_part.lef
	cp $(VIEWS_RELEASE)/pnc_top/pnc_top_grid_plan.rst $(VIEWS_RELEASE)/pnc_top/pnc_top_bumps.csv $(ECO_VIEWS_REFERENCE)/
	grep -q '^VERSION' $(ECO_VIEWS_REFERENCE)/pnc_top.lef
	grep -q '^VERSION' $(ECO_VIEWS_REFERENCE)/pnc_part.lef

# REGISTER LOCK ECO
# Release 1.7 adds CONTROL.LOCK as a metal-only ECO on the stripe's spare cells of release 1.6's routed
# top. Its copy takes the clamp's patch and then eco/register_lock.patch, on a fresh copy of the tree.
LOCK_SOURCE = $(BUILD)/lock/source
LOCK_PATCH = eco/register_lock.patch
LOCK_RUN = lock
LOCK_CASES = lock p833_lock p833_lock_shifted

.PHONY: lock-source lock-model lock-bench lock-faults lock-four-state
lock-source:
	rm -rf $(LOCK_SOURCE)
	mkdir -p $(LOCK_SOURCE)
	tar -c rtl tb model tests designs | tar -x -C $(LOCK_SOURCE)
	patch -p1 -s --fuzz=0 -d $(LOCK_SOURCE) < $(ECO_PATCH)
	patch -p1 -s --fuzz=0 -d $(LOCK_SOURCE) < $(LOCK_PATCH)
	python3 scripts/eco_source.py --source $(LOCK_SOURCE) --root $(ROOT) --new-cases $(LOCK_CASES)

lock-model:
	python3 -m pytest -q $(LOCK_SOURCE)/model

lock-bench:
	test -s $(LOCK_SOURCE)/designs/pnc_top.json
	$(ECO_BENCH) -C $(LOCK_SOURCE) BENCH_BUILD=$(BUILD)/lock/bench bench

lock-faults:
	$(call fault_runs,$(LOCK_SOURCE),$(LOCK_SOURCE)/tests/cases/lock_faults,$(BUILD)/lock/faults,LOCK FAULTS)

lock-four-state:
	FOUR_STATE_BUILD=$(BUILD)/lock/four_state FOUR_STATE_TB=$(LOCK_SOURCE)/tb bash tools/four_state.sh $(LOCK_SOURCE)/rtl

# PATCHED SYNTHESIS OF THE TOP
# The patched top, synthesized as the release's top is, with release 1.6's partition views. It is the
# lock configurations' files.synth.
LOCK_TOP_DIR = $(BUILD)/flow/pnc_top/$(LOCK_RUN)
LOCK_TOP_RESULTS = $(LOCK_TOP_DIR)/results/asap7/pnc_top/base
LOCK_TOP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOCK_SOURCE)/designs/pnc_top.json"))["files"]))' 2>/dev/null)

.PHONY: lock-top-synth
lock-top-synth:
	test -s $(LOCK_SOURCE)/designs/pnc_top.json
	test -s $(ECO_TOP_DIR)/abstract/pnc_part_slow.lib
	rm -rf $(LOCK_TOP_DIR)/abstract $(LOCK_TOP_DIR)/synth
	mkdir -p $(LOCK_TOP_DIR)
	cp -r $(ECO_TOP_DIR)/abstract $(LOCK_TOP_DIR)/abstract
	$(MAKE) --no-print-directory top-synth TOP_RUN=$(LOCK_RUN) TOP_FILES="$(LOCK_TOP_FILES)" \
	  TOP_PART_LIB=$(LOCK_TOP_DIR)/abstract/pnc_part_slow.lib

# EDIT ON METAL
# One laypnr session on a copy of release 1.6's routed top takes the spares and routes the changed nets
# (eco/register_lock.tcl). The flow's final report, GDS merge with release 1.6's partitions and supply
# labels then run from its 6_1_fill.odb.
LOCK_TOP_FLOW = CLOCK_PERIOD=$(LAYOUT_PERIOD) $(MAKE) --no-print-directory -C $(LOCK_TOP_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pnc_top/config.mk WORK_HOME=$(LOCK_TOP_DIR) PART_VIEWS=$(LOCK_TOP_DIR)/abstract \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(LOCK_TOP_DIR)/synth/pnc_top.v NUM_CORES=$(TOP_CORES) \
  PART_GDS=$(LOCK_TOP_DIR)/abstract/pnc_part.gds

.PHONY: lock-top-layout
lock-top-layout:
	test -s $(ECO_TOP_RESULTS)/6_final.odb
	test -s $(LOCK_TOP_DIR)/synth/pnc_top.v
	test -s $(LOCK_TOP_DIR)/abstract/pnc_part.gds
	rm -rf $(LOCK_TOP_DIR)/results $(LOCK_TOP_DIR)/logs $(LOCK_TOP_DIR)/reports $(LOCK_TOP_DIR)/objects
	mkdir -p $(LOCK_TOP_RESULTS) $(LOCK_TOP_DIR)/logs/asap7/pnc_top/base $(LOCK_TOP_DIR)/reports/asap7/pnc_top/base
	cp $(ECO_TOP_RESULTS)/6_final.odb $(LOCK_TOP_RESULTS)/eco_start.odb
	cp $(ECO_TOP_RESULTS)/6_final.sdc $(LOCK_TOP_RESULTS)/eco_start.sdc
	cp $(ECO_TOP_RESULTS)/1_2_yosys.v $(ECO_TOP_RESULTS)/1_2_yosys.sdc $(LOCK_TOP_RESULTS)/
	$(LOCK_TOP_FLOW) run RUN_SCRIPT=$(ROOT)/eco/register_lock.tcl RUN_LOG_NAME_STEM=6_0_eco_lock
	test -s $(LOCK_TOP_RESULTS)/6_1_fill.odb
	$(LOCK_TOP_FLOW) do-6_final.sdc do-6_report do-gds
	test -s $(LOCK_TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory top-labels TOP_RUN=$(LOCK_RUN)
