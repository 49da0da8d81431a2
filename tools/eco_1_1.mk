# COUNTER CLEAR ECO
# Release 1.1 adds COUNTER_CLEAR as a functional ECO on the routed top of release 1.0. The RTL, model,
# testbench and case changes are eco/counter_clear.patch, applied to a copy in ECO_SOURCE, never to the
# checkout. The layout change is eco/counter_clear*.tcl, run on a copy of the release's final database in
# a work folder of its own, so the release's results stay as they are.
ECO_SOURCE = $(BUILD)/eco/source
ECO_DIR = $(BUILD)/flow/pnc_top/counter_clear
ECO_RESULTS = $(ECO_DIR)/results/asap7/pnc_top/base
ECO_LOGS = $(ECO_DIR)/logs/asap7/pnc_top/base
ECO_REPORTS = $(ECO_DIR)/reports/asap7/pnc_top/base
ECO_NETLIST = $(ECO_DIR)/synth/pnc_top.v

# PATCHED COPY
ECO_CASES = counter_clear clear_resets

# The released tree's RTL, model, testbench, cases and design files, with the patch on top. The copy's
# design files name the copy's files, and its runs read their cases from it.
.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -c rtl tb model tests designs | tar -x -C $(ECO_SOURCE)
	patch -p1 -s -d $(ECO_SOURCE) < eco/counter_clear.patch
	python3 scripts/eco_source.py --source $(ECO_SOURCE) --root $(ROOT) --cases $(ECO_CASES)

# SYNTHESIS
# The patched top, synthesized as the release's top was, against the same partition views.
ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/designs/pnc_top.json"))["files"]))' 2>/dev/null)

.PHONY: eco-synth eco-synth-files
eco-synth:
	test -s $(ECO_SOURCE)/designs/pnc_top.json
	$(MAKE) --no-print-directory eco-synth-files TOP_FILES="$(ECO_FILES)"

eco-synth-files:
	$(call top_synthesize,$(TOP_PART_LIB),$(ECO_DIR)/synth)

# LAYOUT
# Three laypnr sessions on the release's routed top (edit and place, shift hold, route and fill), then the
# flow's own final report and GDS merge from 5_route.odb. The merge stays as 6_1_merged.gds, and
# 6_final.gds is that merge with a supply label on every M9 bump pad (eco-labels).
ECO_FLOW = $(MAKE) --no-print-directory -C $(ECO_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pnc_top/config.mk WORK_HOME=$(ECO_DIR) PART_VIEWS=$(TOP_ABSTRACT) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(ECO_NETLIST) NUM_CORES=$(TOP_CORES) \
  PART_GDS=$(TOP_ABSTRACT)/pnc_part.gds ECO_SCRIPTS=$(ROOT)/eco SHIFT_SDC=$(ROOT)/constraints/pnc_top_shift.sdc

.PHONY: eco-layout eco-edit eco-route eco-final eco-labels
eco-layout: eco-edit eco-route eco-final

eco-edit:
	rm -rf $(ECO_DIR)/results $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/objects
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(TOP_RESULTS)/6_final.def $(ECO_RESULTS)/eco_start.def
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/counter_clear.tcl RUN_LOG_NAME_STEM=eco_1_edit
	test -s $(ECO_RESULTS)/eco_placed.odb
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/counter_clear_shift.tcl RUN_LOG_NAME_STEM=eco_2_shift
	test -s $(ECO_RESULTS)/eco_shift.odb

eco-route:
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/counter_clear_route.tcl RUN_LOG_NAME_STEM=eco_3_route
	test -s $(ECO_RESULTS)/5_route.odb

eco-final:
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory eco-labels

# SUPPLY LABELS
# The merge labels VDD and VSS on M1, M2, M6 and M8 only. The chip lands on the M9 pads, where the top's
# LEF puts its supply pins, so each pad gets a label of the net that the final DEF gives its strips.
# The release's GDS stays unlabelled.
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

eco-labels:
	test -s $(ECO_RESULTS)/6_1_merged.gds
	rm -f $(ECO_RESULTS)/6_final.gds
	$(ECO_PYTHON) scripts/supply_labels.py --gds $(ECO_RESULTS)/6_1_merged.gds --def $(ECO_RESULTS)/6_final.def \
	  --config flow/pnc_top/config.mk --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(ECO_RESULTS)/6_final.gds \
	  > $(ECO_LOGS)/6_2_supply_labels.log 2>&1 || { tail -3 $(ECO_LOGS)/6_2_supply_labels.log; exit 1; }
	tail -1 $(ECO_LOGS)/6_2_supply_labels.log
	test -s $(ECO_RESULTS)/6_final.gds

# OWN CHECKS ON THE PATCHED COPY
# The four-state reset check on the patched RTL and testbench, and the interpolator's queue assertions,
# each seen to fire on a planted queue fault.
ECO_CHECK_OUT = $(BUILD)/signoff-eco

.PHONY: eco-four-state eco-queue-assertions
eco-four-state:
	FOUR_STATE_BUILD=$(ECO_CHECK_OUT)/four_state FOUR_STATE_TB=$(ECO_SOURCE)/tb bash tools/four_state.sh $(ECO_SOURCE)/rtl

eco-queue-assertions:
	QUEUE_ASSERTIONS_SOURCE=$(ECO_SOURCE) QUEUE_ASSERTIONS_BUILD=$(ECO_CHECK_OUT)/queue_assertions \
	  bash scripts/queue_assertions.sh
