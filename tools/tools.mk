# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8

# PARTITION
PART_RUN ?= main
PART_DIR = $(BUILD)/flow/pnc_part/$(PART_RUN)
PART_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pnc_part.json"))["files"]))')

# A run of a given commit (PART_COMMIT) reads that commit's RTL, exported into the run folder, so that
# edits in the checkout don't reach it.
PART_COMMIT ?=
PART_SOURCE = $(if $(PART_COMMIT),$(PART_DIR)/source,.)
PART_RTL = $(addprefix $(PART_SOURCE)/,$(PART_FILES))
PART_NETLIST = $(PART_DIR)/synth/pnc_part.v
PART_RESULTS = $(PART_DIR)/results/asap7/pnc_part/base
PART_LOGS = $(PART_DIR)/logs/asap7/pnc_part/base
PART_REPORTS = $(PART_DIR)/reports/asap7/pnc_part/base
PART_LIBS = $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)) \
            $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# The flow copies the netlist and never synthesizes. Each stage runs in the router.
PART_FLOW = $(MAKE) --no-print-directory -C $(PART_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pnc_part/config.mk WORK_HOME=$(PART_DIR) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(PART_NETLIST) NUM_CORES=$(NUM_CORES)

# SYNTHESIS
$(PART_DIR)/source/%.sv:
	mkdir -p $(PART_DIR)/source
	git archive $(PART_COMMIT) rtl | tar -x -C $(PART_DIR)/source
	git rev-parse $(PART_COMMIT) > $(PART_DIR)/source/commit

$(PART_NETLIST): $(PART_RTL) constraints/pnc_part.sdc tools/synth.tcl
	mkdir -p $(PART_DIR)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS=fakeram7_256x34 NUM_CORES=$(NUM_CORES) \
	  $(GATESYN) --run-record $(PART_DIR)/synth/run.json tools/synth.tcl \
	  pnc_part $(PART_DIR)/synth constraints/pnc_part.sdc $(PART_RTL) 2>&1 | tee $(PART_DIR)/synth/synth.log
	test -s $@

.PHONY: part-synth part-floorplan part-global-place part-place
part-synth: $(PART_NETLIST)

# LAYOUT
part-floorplan: $(PART_NETLIST)
	$(PART_FLOW) floorplan

part-global-place: $(PART_NETLIST)
	$(PART_FLOW) $(PART_RESULTS)/3_3_place_gp.odb

part-place: $(PART_NETLIST)
	$(PART_FLOW) place

# CONGESTION
# The router's trial route of the globally placed design, which changes nothing in the run.
.PHONY: part-congestion
part-congestion:
	RESULTS=$(PART_RESULTS) STAGE=3_3_place_gp PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(PART_REPORTS)/3_3_congestion.rpt \
	  $(LAYPNR) -threads $(NUM_CORES) -exit tools/congestion.tcl 2>&1 | tee $(PART_REPORTS)/3_3_congestion.log

# EQUIVALENCE
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with
# the inputs one level below.
PART_PROOF = $(realpath $(BUILD))/flow/pnc_part/$(PART_RUN)/proof

.PHONY: part-proof
part-proof:
	rm -rf $(PART_PROOF)
	mkdir -p $(PART_PROOF)/golden $(PART_PROOF)/layout
	$(GATESYN) ref --top pnc_part $(foreach lib,$(PART_LIBS),--lib $(lib)) \
	  -o $(PART_PROOF)/golden/pnc_part.v $(PART_RTL)
	cp $(PART_RESULTS)/3_3_place_gp.v $(PART_PROOF)/layout/pnc_part.v
	cp -r $(PART_DIR)/synth/stages $(PART_PROOF)/stages
	sed -e 's|@LIBS@|$(foreach lib,$(PART_LIBS),"$(lib)",)|; s|,]|]|' tools/pnc_part.eqcheck.yaml \
	  > $(PART_PROOF)/job.yaml
	cd $(PART_PROOF) && $(EQCHECK) --config job.yaml > proof.log 2>&1; \
	  status=$$?; tail -5 proof.log; exit $$status

# CONTINUOUS INTEGRATION
# From a clean folder through global placement, then the flow's checks, the floorplan check and the proof.
.PHONY: ci-flow
ci-flow:
	rm -rf $(PART_DIR)
	$(MAKE) --no-print-directory part-global-place
	tools/check_flow.sh $(PART_DIR)
	$(MAKE) --no-print-directory part-check-floorplan
	$(MAKE) --no-print-directory part-proof
