# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8

# LAYOUT PERIOD
# Both levels are synthesized, laid out and given views for the 1.2 GHz grade. The constraints read
# CLOCK_PERIOD and without it give the specification's 930 ps, so checks run at the caller's grade.
LAYOUT_PERIOD ?= 833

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

# The flow copies the netlist and never synthesizes. Each stage runs in laypnr.
# laypnr's tree builder takes its slew aim at the register pins and a bound on all skew, which it would
# otherwise spend on timing. It aims at 4/5 of -max_sink_slew, 35 to 38 ps over the pick's aims (CLOCK
# TREE PICK), which leaves routing room below sign-off's 60 ps clock slew limit at SS. The skew bound
# keeps port registers within 30 ps of the mean arrival. PART_TREE_SLEW is the release value, which the
# stages from the tree on replace with the picked one.
PART_TREE_SLEW ?= 45
part_cts_args = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_sink_slew $(1) -max_skew 30
PART_CTS_ARGS = $(call part_cts_args,$(PART_TREE_SLEW))
PART_FLOW = CLOCK_PERIOD=$(LAYOUT_PERIOD) $(MAKE) --no-print-directory -C $(PART_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pnc_part/config.mk WORK_HOME=$(PART_DIR) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(PART_NETLIST) NUM_CORES=$(NUM_CORES) \
  CTS_ARGS='$(PART_CTS_ARGS)'

# PART_KEEP=1 holds the copied netlist, so that a call goes on from the stages already made. Calls
# after the pick always hold it, so that the placement that the tries saw stays.
PART_KEEP ?=
PART_FLOW_HELD = $(PART_FLOW) -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc
PART_FLOW_FROM = $(if $(PART_KEEP),$(PART_FLOW_HELD),$(PART_FLOW))

# SYNTHESIS
$(PART_DIR)/source/%.sv:
	mkdir -p $(PART_DIR)/source
	git archive $(PART_COMMIT) rtl | tar -x -C $(PART_DIR)/source
	git rev-parse $(PART_COMMIT) > $(PART_DIR)/source/commit

$(PART_NETLIST): $(PART_RTL) constraints/pnc_part.sdc tools/synth.tcl
	mkdir -p $(PART_DIR)/synth
	CLOCK_PERIOD=$(LAYOUT_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) MACROS=fakeram7_256x34 NUM_CORES=$(NUM_CORES) \
	  $(GATESYN) --run-record $(PART_DIR)/synth/run.json tools/synth.tcl \
	  pnc_part $(PART_DIR)/synth constraints/pnc_part.sdc $(PART_RTL) 2>&1 | tee $(PART_DIR)/synth/synth.log
	test -s $@

.PHONY: part-synth part-floorplan part-global-place part-place part-cts part-global-route part-route part-final
part-synth: $(PART_NETLIST)

# LAYOUT
part-floorplan: $(PART_NETLIST)
	$(PART_FLOW_FROM) floorplan

part-global-place: $(PART_NETLIST)
	$(PART_FLOW_FROM) $(PART_RESULTS)/3_3_place_gp.odb

part-place: $(PART_NETLIST)
	$(PART_FLOW_FROM) place

# The tree stage and all after it go through the pick (CLOCK TREE PICK): placement, the five tries,
# the flow's tree step with the picked aim and the check of its summary.
PART_PICKED = slew=$$(python3 scripts/clock_tree_pick.py --chosen $(PART_TREE_PICK)) && \
  $(MAKE) --no-print-directory part-tree-flow PART_TREE_SLEW=$$slew

part-cts: $(PART_NETLIST)
	$(PART_FLOW_FROM) place
	$(MAKE) --no-print-directory part-tree-pick
	$(PART_PICKED) PART_TREE_GOAL=cts
	$(MAKE) --no-print-directory part-tree-check

part-global-route: part-cts
	$(PART_PICKED) PART_TREE_GOAL=$(PART_RESULTS)/5_1_grt.odb

part-route: part-cts
	$(PART_PICKED) PART_TREE_GOAL=route

# Fill, the final report with a SPEF per corner, and the GDS that KLayout merges as the flow does.
part-final: part-cts
	$(PART_PICKED) PART_TREE_GOAL=finish

# CLOCK TREE PICK
# The builder's upper levels change with any small change of the placement, by up to 20 ps of SS mean
# arrival (the record "Partition clock tree, releases 1.4 and 1.5", Fix). The tree step alone runs on
# the placed partition in memory at each aim of PART_TREE_SLEWS, with the rest of PART_CTS_ARGS, and
# the aim with the lowest SS mean at the registers goes to the flow, the lower aim on a tie. The tries
# run side by side at TREE_THREADS each, as many as NUM_CORES holds. The tree stage fails unless the
# builder's summary of the flow's tree step equals the chosen try's, since both build on the same
# database.
PART_TREE_SLEWS = 44 45 46 47 48
PART_TREE_PICK = $(PART_REPORTS)/4_0_tree_pick.rpt
PART_TREE_TRIES = $(foreach slew,$(PART_TREE_SLEWS),$(PART_LOGS)/4_0_tree_$(slew).log)
PART_TREE_SUMMARY = CTS-0901
PART_TREE_GOAL ?= cts

.PHONY: part-tree-pick part-tree-flow part-tree-check
part-tree-pick:
	test -s $(PART_RESULTS)/3_place.odb
	mkdir -p $(PART_REPORTS)
	rm -f $(PART_TREE_TRIES) $(PART_TREE_PICK)
	threads=$$(( $(TREE_THREADS) < $(NUM_CORES) ? $(TREE_THREADS) : $(NUM_CORES) )); \
	  $(MAKE) --no-print-directory -j $$(( $(NUM_CORES) / threads )) $(PART_TREE_TRIES) TREE_THREADS=$$threads
	python3 scripts/clock_tree_pick.py --summary $(PART_TREE_SUMMARY) --out $(PART_TREE_PICK) \
	  $(foreach slew,$(PART_TREE_SLEWS),$(slew)=$(PART_LOGS)/4_0_tree_$(slew).log)

# A command-line TRIAL_* setting of the caller must not reach the tries.
$(PART_LOGS)/4_0_tree_%.log:
	PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PERIOD=$(LAYOUT_PERIOD) TRIAL_BUILD=$(abspath $(BUILD)) PART_RUN=$(PART_RUN) \
	  TRIAL_SHIFT=0 TRIAL_WITHOUT_SPARES=0 TRIAL_PLACES_FROM= TRIAL_HOOK= TRIAL_ARGS='$(call part_cts_args,$*)' \
	  $(LAYPNR) -threads $(TREE_THREADS) -exit scripts/clock_tree_trial.tcl > $@ 2>&1 || { tail -2 $@; exit 1; }

part-tree-flow:
	$(PART_FLOW_HELD) $(PART_TREE_GOAL)

part-tree-check:
	slew=$$(python3 scripts/clock_tree_pick.py --chosen $(PART_TREE_PICK)) && \
	  python3 scripts/clock_tree_match.py --summary $(PART_TREE_SUMMARY) $(PART_LOGS)/4_0_tree_$$slew.log \
	  $(PART_LOGS)/4_1_cts.log

# PARTITION VIEWS
# The partition's timing views and LEF abstract are written only for the top, from the routed database
# and sign-off's extraction (top.mk, PARTITION VIEWS). Views from the flow's own extraction put the
# outputs late and left the scan inputs' setup untimed.

# SCAN SHIFT
# scripts/scan_shift.py traces the four chains of the final netlist and writes a bench that shifts a
# random pattern through all of them at 100 MHz, with cells from Liberty. Poppy runs it in four states
# from X and exits 1 on the bench's $error.
# The script fails before the bench on scan flop counts other than release 2.0's (the release 2.0 note,
# Netlists). Taken spare flops are left out of the counts. An empty value drops a count, for older builds.
PART_SHIFT = $(PART_DIR)/scan_shift
PART_SHIFT_NETLIST ?= $(PART_RESULTS)/6_final.v
SHIFT_PARTITION_FLOPS ?= 3658
SHIFT_STRIPE_FLOPS ?= 3177
SHIFT_STRIPE_SPREAD ?= 1
shift_counts = $(if $(SHIFT_PARTITION_FLOPS),--partition-flops $(SHIFT_PARTITION_FLOPS)) \
  $(if $(SHIFT_STRIPE_FLOPS),--stripe-flops $(SHIFT_STRIPE_FLOPS)) \
  $(if $(SHIFT_STRIPE_SPREAD),--stripe-spread $(SHIFT_STRIPE_SPREAD))

.PHONY: part-scan-shift
part-scan-shift:
	rm -rf $(PART_SHIFT)
	mkdir -p $(PART_SHIFT)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py $(PART_SHIFT_NETLIST) $(PART_SHIFT) \
	  $(if $(SHIFT_PARTITION_FLOPS),--partition-flops $(SHIFT_PARTITION_FLOPS))
	$(POPPY) sim -f $(PART_SHIFT)/files.f --top scan_shift_tb -nospecify --seed 1 > $(PART_SHIFT)/sim.log 2>&1; \
	  status=$$?; grep -h "SCAN SHIFT\|^chain" $(PART_SHIFT)/sim.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(PART_SHIFT)/sim.log

# WHOLE-BLOCK SCAN SHIFT
# All twenty chains of the top's final netlist, each partition's four through its own final netlist.
# SHIFT_SPARES_TAKEN names the lists of spares that ECOs have taken, whose flops then shift on a chain.
BLOCK_SHIFT = $(BUILD)/scan_shift
BLOCK_SHIFT_NETLIST ?= $(TOP_RESULTS)/6_final.v

.PHONY: scan-shift
scan-shift:
	rm -rf $(BLOCK_SHIFT)
	mkdir -p $(BLOCK_SHIFT)
	PLATFORM_DIR=$(PLATFORM_DIR) SPARES_TAKEN="$(SHIFT_SPARES_TAKEN)" python3 scripts/scan_shift.py $(BLOCK_SHIFT_NETLIST) \
	  $(BLOCK_SHIFT) $(PART_SHIFT_NETLIST) $(shift_counts)
	$(POPPY) sim -f $(BLOCK_SHIFT)/files.f --top scan_shift_tb -nospecify --seed 1 > $(BLOCK_SHIFT)/sim.log 2>&1; \
	  status=$$?; grep -h "SCAN SHIFT\|^chain" $(BLOCK_SHIFT)/sim.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(BLOCK_SHIFT)/sim.log

# CONGESTION
# The router's trial route of the globally placed design, which changes nothing in the run.
.PHONY: part-congestion
part-congestion:
	RESULTS=$(PART_RESULTS) STAGE=3_3_place_gp PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(PART_REPORTS)/3_3_congestion.rpt \
	  $(LAYPNR) -threads $(NUM_CORES) -exit tools/congestion.tcl 2>&1 | tee $(PART_REPORTS)/3_3_congestion.log

# CLOCK TREE DEPTH
# The register tree of the partition in TREE_BUILD level by level at SS, with TREE_SPEF or the placement
# estimate, and the groups of TREE_POINTS (that build's own spare report without it).
TREE_BUILD ?= $(BUILD)
TREE_STAGE ?= 4_cts
TREE_SPEF ?=
TREE_POINTS ?=
TREE_THREADS ?= 4
TREE_OUT ?= $(BUILD)/clock_tree/$(notdir $(abspath $(TREE_BUILD)))_$(TREE_STAGE).rpt

.PHONY: part-clock-depth
part-clock-depth:
	mkdir -p $(dir $(TREE_OUT))
	PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PERIOD=$(LAYOUT_PERIOD) TREE_BUILD=$(abspath $(TREE_BUILD)) TREE_STAGE=$(TREE_STAGE) \
	  TREE_SPEF=$(TREE_SPEF) TREE_POINTS=$(TREE_POINTS) TREE_OUT=$(TREE_OUT) \
	  $(LAYPNR) -threads $(TREE_THREADS) -exit scripts/clock_tree_depth.tcl > $(TREE_OUT).log 2>&1; \
	  status=$$?; grep -h "CLOCK TREE DEPTH" $(TREE_OUT).log; \
	  test $$status -eq 0 && grep -q "^CLOCK TREE DEPTH DONE" $(TREE_OUT).log

# CLOCK TREE TRIAL
# The tree step alone on TREE_BUILD's placed partition, in memory, with PART_CTS_ARGS or TRIAL_ARGS.
# TRIAL_SHIFT moves the registers that many sites first, TRIAL_WITHOUT_SPARES=1 takes the groups out.
TRIAL_ARGS ?= $(PART_CTS_ARGS)
TRIAL_SHIFT ?= 0
TRIAL_WITHOUT_SPARES ?= 0
TRIAL_OUT ?= $(BUILD)/clock_tree/trial_$(notdir $(abspath $(TREE_BUILD)))_$(TRIAL_SHIFT).log

.PHONY: part-clock-trial
part-clock-trial:
	mkdir -p $(dir $(TRIAL_OUT))
	PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PERIOD=$(LAYOUT_PERIOD) TRIAL_BUILD=$(abspath $(TREE_BUILD)) \
	  TRIAL_SHIFT=$(TRIAL_SHIFT) TRIAL_WITHOUT_SPARES=$(TRIAL_WITHOUT_SPARES) TRIAL_ARGS='$(TRIAL_ARGS)' \
	  $(LAYPNR) -threads $(TREE_THREADS) -exit scripts/clock_tree_trial.tcl > $(TRIAL_OUT) 2>&1; \
	  status=$$?; grep -h "^TRIAL\|CLOCK TREE TRIAL\|CTS-0901" $(TRIAL_OUT); \
	  test $$status -eq 0 && grep -q "^TRIAL build" $(TRIAL_OUT)

# EQUIVALENCE
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with
# the inputs one level below. The RTL ties scan_out low and the stitched chains drive it, so the port
# comes off the reference and off the proof's copy of the netlist, and scan_en is held at 0.
PART_PROOF = $(realpath $(BUILD))/flow/pnc_part/$(PART_RUN)/proof

.PHONY: part-proof
part-proof:
	rm -rf $(PART_PROOF)
	mkdir -p $(PART_PROOF)/golden $(PART_PROOF)/layout
	$(GATESYN) ref --top pnc_part $(foreach lib,$(PART_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(PART_PROOF)/golden/pnc_part.v $(PART_RTL)
	sed -e '/^ *scan_out,$$/d; s/^ *output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
	  $(PART_RESULTS)/3_3_place_gp.v > $(PART_PROOF)/layout/pnc_part.v
	grep -q '^ wire \[3:0\] scan_out;' $(PART_PROOF)/layout/pnc_part.v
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
