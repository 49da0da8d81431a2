# TOP LEVEL
TOP_RUN ?= main
TOP_CORES ?= 4
TOP_DIR = $(BUILD)/flow/pnc_top/$(TOP_RUN)
TOP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pnc_top.json"))["files"]))')
TOP_NETLIST = $(TOP_DIR)/synth/pnc_top.v
TOP_RESULTS = $(TOP_DIR)/results/asap7/pnc_top/base
TOP_LOGS = $(TOP_DIR)/logs/asap7/pnc_top/base
TOP_REPORTS = $(TOP_DIR)/reports/asap7/pnc_top/base

# PARTITION VIEWS
# Until the partition is routed, its views come from its latest placed database, copied here so that
# a rerun of the partition cannot change them under a top run. TOP_PART_RESULTS names a routed
# partition's results instead: its database, GDS and netlist are copied together, and the views keep
# its clock tree.
# A routed partition's views are timed from the extraction of its sign-off run, which TOP_PART_SIGNOFF
# names, and the top refuses one without it. Sign-off's rules give the same RC at SS, TT and FF, so its
# SS extraction serves every corner. The flow's own extraction holds 8% more capacitance, and views timed
# from it put the outputs up to 7 ps late at SS, which read 7 ps optimistic in hold against flat timing.
TOP_ABSTRACT = $(TOP_DIR)/abstract
TOP_PART_DB ?= $(BUILD)/flow/pnc_part/main/results/asap7/pnc_part/base/3_place.odb
TOP_PART_RESULTS ?=
TOP_PART_SIGNOFF ?=
TOP_VIEWS = $(TOP_ABSTRACT)/pnc_part.lef $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/pnc_part_$(corner).lib)
ifneq ($(TOP_PART_RESULTS),)
ifeq ($(TOP_PART_SIGNOFF),)
$(error TOP_PART_RESULTS names a routed partition: name its sign-off folder in TOP_PART_SIGNOFF too)
endif
TOP_PART_DB = $(TOP_PART_RESULTS)/6_final.odb
TOP_PART_SPEF = $(TOP_ABSTRACT)/pnc_part.spef
TOP_PART_GDS = $(TOP_ABSTRACT)/pnc_part.gds
endif

$(TOP_ABSTRACT)/pnc_part.odb: $(TOP_PART_DB)
	mkdir -p $(TOP_ABSTRACT)
	cp $< $@
	$(if $(TOP_PART_RESULTS),cp $(TOP_PART_SIGNOFF)/parasitics/SS.spef $(TOP_ABSTRACT)/pnc_part.spef)
	$(if $(TOP_PART_RESULTS),cp $(TOP_PART_RESULTS)/6_final.gds $(TOP_ABSTRACT)/pnc_part.gds)
	$(if $(TOP_PART_RESULTS),cp $(TOP_PART_RESULTS)/6_final.v $(TOP_ABSTRACT)/pnc_part.v)

# The views are timed without set_driving_cell, which would add the clock port's driver to every arc.
# They keep the scan ports' setup checks, which the functional constraints leave to the shift mode, so
# that the top's shift timing reaches the chains inside the partitions. The top's functional
# constraints cut the chains at its own ports.
$(TOP_ABSTRACT)/pnc_part_views.sdc: constraints/pnc_part.sdc
	mkdir -p $(TOP_ABSTRACT)
	grep -v -e '^set_driving_cell' -e '^set_false_path -setup -from $$scan_inputs' \
	  -e '^set_false_path -setup -to $$scan_outputs' $< > $@
	test $$(grep -c '^set_false_path -setup' $@) -eq 0

$(TOP_ABSTRACT)/pnc_part_%.lib: $(TOP_ABSTRACT)/pnc_part.odb $(TOP_ABSTRACT)/pnc_part_views.sdc flow/pnc_top/abstract.tcl
	CLOCK_PERIOD=$(LAYOUT_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* OUT=$(TOP_ABSTRACT) PART_DB=$(TOP_ABSTRACT)/pnc_part.odb \
	  PART_SDC=$(TOP_ABSTRACT)/pnc_part_views.sdc PART_SPEF=$(TOP_PART_SPEF) \
	  $(LAYPNR) -threads $(TOP_CORES) -exit flow/pnc_top/abstract.tcl > $(TOP_ABSTRACT)/$*.log 2>&1
	test -s $@

$(TOP_ABSTRACT)/pnc_part.lef $(TOP_ABSTRACT)/pnc_part_columns.txt: $(TOP_ABSTRACT)/pnc_part_slow.lib
	test -s $@

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)

# SYNTHESIS
# The partition stays a black box. With TOP_PART_LIB empty it has no arcs, as in CI, where no
# partition has been built.
# gatesyn's set_case_analysis cuts paths at the pin alone and does not reach through the test clock
# mux, so clk also clocks the APB registers there, and each APB input was timed as a crossing into
# clk (FLOW-042, 4.8 ns short). The two false paths exist only in synthesis; the flow and sign-off
# read the constraints as written.
# The test clock mux comes out as an OA222 with a consensus term (clk or pclk), kept or flattened
# alike, so either clock passes it whatever test_mode holds. The constraints stop the other clock at
# the APB registers' clock nets.
TOP_CELL_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*)))
TOP_PART_LIB ?= $(TOP_ABSTRACT)/pnc_part_slow.lib

define top_synthesize
	mkdir -p $(2)
	CLOCK_PERIOD=$(LAYOUT_PERIOD) $(GATESYN) --run-record $(2)/run.json -e \
	  'foreach library {$(TOP_CELL_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(1)} { read_liberty $$library }' \
	  'read_lef -tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef' \
	  'read_lef -library $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef' \
	  'set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}' \
	  'set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port' \
	  'set_port_buffer BUFx2_ASAP7_75t_L' \
	  'set_register_policy keep' \
	  'set_keep_registers' \
	  'set_design_rules -same_polarity' \
	  'set_layout_estimate -figures {derate 0.05 aim 0.95}' \
	  'read_rtl -top pnc_top -blackbox pnc_part -ignore_assertions $(TOP_FILES)' \
	  'read_sdc -read_dir /opt/signoff constraints/pnc_top.sdc' \
	  'set_false_path -from [get_clocks pclk] -to [get_clocks clk]' \
	  'set_false_path -from [get_clocks clk] -to [get_clocks pclk]' \
	  'set_thread_count $(TOP_CORES)' \
	  'synthesize -effort high -stages $(2)/stages -removed $(2)/removed.txt' \
	  'write_netlist $(2)/pnc_top.v' \
	  'report_results > $(2)/results.txt' \
	  'report_cell_usage -flat > $(2)/cells.txt' \
	  'report_checks -path_count 20 > $(2)/paths.txt' \
	  2>&1 | tee $(2)/synth.log
	test -s $(2)/pnc_top.v
endef

$(TOP_NETLIST): $(TOP_FILES) constraints/pnc_top.sdc $(TOP_PART_LIB)
	$(call top_synthesize,$(TOP_PART_LIB),$(TOP_DIR)/synth)

.PHONY: top-synth ci-top-synth
top-synth: $(TOP_NETLIST)

ci-top-synth:
	rm -rf $(BUILD)/ci/pnc_top
	$(call top_synthesize,,$(BUILD)/ci/pnc_top)
	mv $(BUILD)/ci/pnc_top/pnc_top.v $(BUILD)/ci/pnc_top/synth.v

# LAYOUT
# The flow copies the netlist and never synthesizes. Each stage runs in laypnr.
# The stripe's register tree is built by laypnr's tree builder with the partition's buffers and slew aim
# (36 ps, 4/5 of -max_sink_slew), below the constraints' 60 ps. The skew bound keeps the stripe's port
# registers within 30 ps of the mean. The partitions' branch and the balance are our own (clock_built.tcl).
# In release 1.1 the builder let one buffer of a gated branch drive 14 leaf buffers over 161 um of M6 and
# M7, up to 80 um away, and the far ones saw 66 ps at SS. -distance_between_buffers keeps every net of the
# tree within 30 um, for some 27 more buffers and a tree 55 ps deeper at SS, which then takes two fewer
# delay buffers in the balance.
TOP_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_sink_slew 45 -max_skew 30 -distance_between_buffers 30
TOP_FLOW = CLOCK_PERIOD=$(LAYOUT_PERIOD) $(MAKE) --no-print-directory -C $(TOP_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pnc_top/config.mk WORK_HOME=$(TOP_DIR) PART_VIEWS=$(TOP_ABSTRACT) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(TOP_NETLIST) NUM_CORES=$(TOP_CORES) \
  CTS_ARGS='$(TOP_CTS_ARGS)' PART_GDS=$(TOP_PART_GDS) PRE_GLOBAL_ROUTE_TCL=$(ROOT)/tools/top_global_route.tcl

# TOP_KEEP=1 holds the copied netlist, so that a call goes on from the stages already made.
TOP_KEEP ?=
TOP_FLOW_FROM = $(TOP_FLOW) $(if $(TOP_KEEP),-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc)

.PHONY: top-floorplan top-global-place top-place top-cts top-global-route top-route top-final
top-floorplan: $(TOP_NETLIST) $(TOP_VIEWS)
	$(TOP_FLOW_FROM) floorplan

top-global-place: $(TOP_NETLIST) $(TOP_VIEWS)
	$(TOP_FLOW_FROM) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: $(TOP_NETLIST) $(TOP_VIEWS)
	$(TOP_FLOW_FROM) place

# After the tree stage, hold is repaired once more under the shift constraints in a session of its own
# (flow/pnc_top/shift_hold.tcl), which writes 4_cts.odb back. A stamp keeps it from running twice.
TOP_SHIFT_STAMP = $(TOP_RESULTS)/4_shift_hold.done

top-cts: $(TOP_NETLIST) $(TOP_VIEWS)
	$(TOP_FLOW_FROM) cts
	if [ ! -e $(TOP_SHIFT_STAMP) ] || [ $(TOP_RESULTS)/4_1_cts.odb -nt $(TOP_SHIFT_STAMP) ]; then \
	  $(TOP_FLOW_FROM) run RUN_SCRIPT=$(ROOT)/flow/pnc_top/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	    SHIFT_SDC=$(ROOT)/constraints/pnc_top_shift.sdc; \
	  grep -q 'FLW-0110' $(TOP_LOGS)/4_2_shift_hold.log && touch $(TOP_SHIFT_STAMP); \
	fi
	test -e $(TOP_SHIFT_STAMP)

# The stages after the tree hold the copied netlist, since a flow call without it redoes every stage
# and would drop the shift hold repair.
TOP_FLOW_ON = $(TOP_FLOW) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Judge the global route (overflow, slack) before detailed routing.
top-global-route: top-cts
	$(TOP_FLOW_ON) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-cts
	$(TOP_FLOW_ON) route

# Fill, the final report with a SPEF per corner, and the GDS with the partition's merged in
# (TOP_PART_GDS), as the flow's KLayout merge does it.
top-final: top-cts
	$(TOP_FLOW_ON) finish
	$(MAKE) --no-print-directory top-labels

# SUPPLY LABELS
# The merge labels VDD and VSS on M1, M2, M6 and M8 only. The chip lands on the M9 pads, where the top's
# LEF puts its supply pins, so each pad gets a label of the net that the final DEF gives its strips. The
# merge stays as 6_1_merged.gds, and a stamp keeps a second call from labelling the labelled file.
TOP_LABEL_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_LABEL_STAMP = $(TOP_RESULTS)/6_2_supply_labels.done

.PHONY: top-labels
top-labels:
	test -s $(TOP_RESULTS)/6_final.gds
	if [ ! -e $(TOP_LABEL_STAMP) ] || [ $(TOP_RESULTS)/6_final.gds -nt $(TOP_LABEL_STAMP) ]; then \
	  mv $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_1_merged.gds && \
	  $(TOP_LABEL_PYTHON) scripts/supply_labels.py --gds $(TOP_RESULTS)/6_1_merged.gds --def $(TOP_RESULTS)/6_final.def \
	    --config flow/pnc_top/config.mk --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(TOP_RESULTS)/6_final.gds \
	    > $(TOP_LOGS)/6_2_supply_labels.log 2>&1 || { tail -3 $(TOP_LOGS)/6_2_supply_labels.log; exit 1; }; \
	  tail -1 $(TOP_LOGS)/6_2_supply_labels.log; \
	  touch $(TOP_LABEL_STAMP); \
	fi
	test -s $(TOP_RESULTS)/6_final.gds

# FLOORPLAN CHECK
# TOP_CHECK_CONFIG may name a broken configuration, to see the check fail.
TOP_CHECK_CONFIG ?= flow/pnc_top/config.mk
TOP_CHECK_DEF ?= $(TOP_RESULTS)/3_place.def

.PHONY: top-check-floorplan
top-check-floorplan:
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_CHECK_DEF) CONFIG=$(TOP_CHECK_CONFIG) PART_LEF=$(TOP_ABSTRACT)/pnc_part.lef \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) scripts/check_top_floorplan.tcl

# CONGESTION
# A trial global route of the globally placed top, which writes nothing back.
.PHONY: top-congestion
top-congestion:
	RESULTS=$(TOP_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(TOP_REPORTS)/3_3_congestion.rpt \
	  $(LAYPNR) -threads $(TOP_CORES) -exit flow/pnc_top/congestion.tcl > $(TOP_REPORTS)/3_3_congestion.log 2>&1
	grep -A12 'Final congestion report' $(TOP_REPORTS)/3_3_congestion.log

# PICTURES
# The router draws nothing, so the open layout tool renders each saved DEF offscreen.
$(TOP_DIR)/pictures/%.png: $(TOP_RESULTS)/%.def flow/pnc_top/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(TOP_ABSTRACT) DEF=$< IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/pnc_top/picture.tcl > $@.log 2>&1
	test -s $@

.PHONY: top-pictures
top-pictures: $(foreach stage,2_floorplan 3_3_place_gp 3_place,$(if $(wildcard $(TOP_RESULTS)/$(stage).def),$(TOP_DIR)/pictures/$(stage).png))

# DROP ESTIMATE
# Static drop of each rail on the placed top, fed at the bumps, with the planned power shared out by
# flow/pnc_top/drop.tcl. An estimate until the sign-off's own drop on a routed top.
.PHONY: top-drop
top-drop:
	RESULTS=$(TOP_RESULTS) REPORTS=$(TOP_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(TOP_ABSTRACT) BUMP_PAD=16 \
	  $(LAYPNR) -threads $(TOP_CORES) -exit flow/pnc_top/drop.tcl > $(TOP_REPORTS)/drop.log 2>&1
	grep -E 'Net  |Worstcase IR drop|Percentage drop' $(TOP_REPORTS)/drop.log

# FLAT TIMING
# Both levels' final netlists and sign-off SPEFs, each partition copy's read with -path, one laypnr
# session for each mode and corner. scripts/flat_timing_summary.py fails on a negative slack or a
# missing session. It also gives the hold slack at the outputs, which flow/pnc_top/shift_hold.tcl repairs
# against the flat block's mean clock arrival. FLAT_SDC_func and FLAT_SDC_shift may name other
# constraints, to see the check fail.
TOP_SIGNOFF ?= $(BUILD)/signoff-top/full
PART_SIGNOFF ?= $(BUILD)/signoff-part/full2
FLAT_OUT ?= $(BUILD)/signoff-top/flat_timing
FLAT_SDC_func ?= constraints/pnc_top.sdc
FLAT_SDC_shift ?= constraints/pnc_top_shift.sdc

.PHONY: top-flat-timing
top-flat-timing:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner OUT=$(FLAT_OUT) \
	      SDC=$$(if [ $$mode = func ]; then echo $(FLAT_SDC_func); else echo $(FLAT_SDC_shift); fi) \
	      TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v PART_NETLIST=$(PART_SIGNOFF)/layout/final.v \
	      TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef PART_SPEF=$(PART_SIGNOFF)/parasitics/$$corner.spef \
	      $(LAYPNR) -threads $(TOP_CORES) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(FLAT_OUT)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/flat_timing_summary.py $(FLAT_OUT)

# HAND-OFF VIEWS
# Both levels into build/views: GDS, LEF, Liberty per corner, netlist, SPEF per corner from sign-off, SDC
# by mode, the grid's strap and bump plan and a manifest. The partition's GDS and netlist are its
# signed-off results, and its Liberty the views that the top was built and signed off with. The top's
# Liberty comes the same way, one laypnr session a corner and mode, from its final database and its
# sign-off SPEF, with constraints that drop set_driving_cell.
# Both LEF abstracts are rewritten for the chip by scripts/handoff_lef.py: obstructions cut to the
# outline, and the supply pins on the layer that the level above lands on, the top's M9 and the
# partition's M6 straps. The top also blocks M8, whose mesh carries no pin but would short a chip wire.
# scripts/grid_plan.py reads the plan from the top's final DEF, with each bump's current from
# BUMP_CURRENTS, and its tables must stand unchanged in VIEWS_DOC, which may name a changed copy of the
# integration notes, to see that check fail. The manifest fails on a missing or empty view, and on a
# source that differs from what sign-off judged. Logs and the router's own abstract go to VIEWS_WORK.
VIEWS ?= $(BUILD)/views
VIEWS_WORK ?= $(VIEWS)_logs
VIEWS_DOC ?= doc/integration.rst
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_TOP_SIGNOFF ?= $(BUILD)/signoff/pnc_top
VIEWS_ECO ?=
BUMP_CURRENTS ?= $(BUILD)/signoff-top/spec_drop/bump_currents.csv
PART_VIEW_RESULTS ?= $(BUILD)/flow/pnc_part/main/results/asap7/pnc_part/base
CORNER_TAGS = slow:SS typical:TT fast:FF
VIEW_SOURCES = $(VIEWS_TOP_RESULTS)/6_final.def $(VIEWS_TOP_RESULTS)/6_final.gds $(PART_VIEW_RESULTS)/6_final.def \
  $(PART_VIEW_RESULTS)/6_final.gds $(TOP_ABSTRACT)/pnc_part.lef $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/pnc_part_$(corner).lib)

# COMPARISON WITH THE LAST RELEASE
# Release 2.0 lays both levels out again on release 1.5's floorplans. The views' top LEF, the partition's
# LEF, the strap and bump plan and the bump table are compared with 1.7's hand-off views, kept in
# VIEWS_REFERENCE, and may differ only as VIEWS_CHANGES lists, which for 2.0 is nothing (Release 2.0,
# Hand-off views). Every pin, line and cell must equal 1.7's, the bump currents aside
# (VIEWS_FREE_COLUMNS). The VIEWS_COMPARE variables may name a changed copy of a view, and VIEWS_CHANGES
# a changed list, to see the comparison fail.
VIEWS_REFERENCE ?= tests/cases/release_1_7
VIEWS_CHANGES ?= tests/cases/release_1_7/changes_2_0.toml
VIEWS_FREE_COLUMNS = current_ma "Current (mA)" "Total (mA)" "Highest (mA)" "Lowest (mA)"
VIEWS_COMPARE_LEF ?= $(VIEWS)/pnc_top/pnc_top.lef
VIEWS_COMPARE_PART_LEF ?= $(VIEWS)/pnc_part/pnc_part.lef
VIEWS_COMPARE_PLAN ?= $(VIEWS)/pnc_top/pnc_top_grid_plan.rst
VIEWS_COMPARE_BUMPS ?= $(VIEWS)/pnc_top/pnc_top_bumps.csv

.PHONY: views
views:
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS)/pnc_part $(VIEWS)/pnc_top $(VIEWS_WORK)
	cp $(PART_VIEW_RESULTS)/6_final.gds $(VIEWS)/pnc_part/pnc_part.gds
	cp $(PART_VIEW_RESULTS)/6_final.v $(VIEWS)/pnc_part/pnc_part.v
	python3 scripts/handoff_lef.py --lef $(TOP_ABSTRACT)/pnc_part.lef --out $(VIEWS)/pnc_part/pnc_part.lef \
	  --obstruct M1-M6 --supply-layer M6
	for pair in $(CORNER_TAGS); do corner=$${pair%%:*}; tag=$${pair##*:}; \
	  cp $(TOP_ABSTRACT)/pnc_part_$$corner.lib $(VIEWS)/pnc_part/ || exit 1; \
	  cp $(PART_SIGNOFF)/parasitics/$$tag.spef $(VIEWS)/pnc_part/pnc_part_$$corner.spef || exit 1; \
	done
	cp constraints/pnc_part.sdc $(VIEWS)/pnc_part/pnc_part_func.sdc
	cp constraints/pnc_part_shift.sdc $(VIEWS)/pnc_part/pnc_part_shift.sdc
	grep -v '^set_driving_cell' constraints/pnc_top.sdc > $(VIEWS_WORK)/pnc_top_func_views.sdc
	grep -v '^set_driving_cell' constraints/pnc_top_shift.sdc > $(VIEWS_WORK)/pnc_top_shift_views.sdc
	for pair in $(CORNER_TAGS); do corner=$${pair%%:*}; tag=$${pair##*:}; \
	  cp $(VIEWS_TOP_SIGNOFF)/parasitics/$$tag.spef $(VIEWS)/pnc_top/pnc_top_$$corner.spef || exit 1; \
	  for mode in func shift; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode OUT=$(VIEWS)/pnc_top RESULTS=$(VIEWS_TOP_RESULTS) \
	      PART_VIEWS=$(TOP_ABSTRACT) VIEW_SDC=$(VIEWS_WORK)/pnc_top_$${mode}_views.sdc \
	      SPEF=$(VIEWS)/pnc_top/pnc_top_$$corner.spef \
	      $(LAYPNR) -threads $(TOP_CORES) -exit flow/pnc_top/views.tcl > $(VIEWS_WORK)/$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(VIEWS_WORK)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  test -s $(VIEWS)/pnc_top/pnc_top_$$corner.lib || exit 1; \
	  test -s $(VIEWS)/pnc_top/pnc_top_shift_$$corner.lib || exit 1; \
	done
	RESULTS=$(VIEWS_TOP_RESULTS) ABSTRACT=$(VIEWS_WORK)/pnc_top_abstract.lef \
	  $(LAYPNR) -threads $(TOP_CORES) -exit flow/pnc_top/abstract_lef.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/abstract.log; exit 1; }
	python3 scripts/handoff_lef.py --lef $(VIEWS_WORK)/pnc_top_abstract.lef --out $(VIEWS)/pnc_top/pnc_top.lef \
	  --obstruct M1-M8 --supply-layer M9 --def $(VIEWS_TOP_RESULTS)/6_final.def
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS)/pnc_top/pnc_top.gds
	cp $(VIEWS_TOP_RESULTS)/6_final.v $(VIEWS)/pnc_top/pnc_top.v
	cp constraints/pnc_top.sdc $(VIEWS)/pnc_top/pnc_top_func.sdc
	cp constraints/pnc_top_shift.sdc $(VIEWS)/pnc_top/pnc_top_shift.sdc
	python3 scripts/grid_plan.py --def $(VIEWS_TOP_RESULTS)/6_final.def --part-lef $(TOP_ABSTRACT)/pnc_part.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef --currents $(BUMP_CURRENTS) \
	  --rst $(VIEWS)/pnc_top/pnc_top_grid_plan.rst --bumps-csv $(VIEWS)/pnc_top/pnc_top_bumps.csv
	python3 scripts/release_compare.py --lef $(VIEWS_REFERENCE)/pnc_top.lef $(VIEWS_COMPARE_LEF) \
	  --lef $(VIEWS_REFERENCE)/pnc_part.lef $(VIEWS_COMPARE_PART_LEF) \
	  --plan $(VIEWS_REFERENCE)/pnc_top_grid_plan.rst $(VIEWS_COMPARE_PLAN) \
	  --plan $(VIEWS_REFERENCE)/pnc_top_bumps.csv $(VIEWS_COMPARE_BUMPS) \
	  --may-differ $(VIEWS_FREE_COLUMNS) --changes $(VIEWS_CHANGES) > $(VIEWS_WORK)/release_compare.rpt \
	  || { cat $(VIEWS_WORK)/release_compare.rpt; exit 1; }
	cat $(VIEWS_WORK)/release_compare.rpt
	python3 scripts/doc_tables.py --generated $(VIEWS)/pnc_top/pnc_top_grid_plan.rst --doc $(VIEWS_DOC)
	python3 scripts/views_manifest.py --views $(VIEWS) --top-results $(VIEWS_TOP_RESULTS) \
	  --part-results $(PART_VIEW_RESULTS) --part-views $(TOP_ABSTRACT) --top-signoff $(VIEWS_TOP_SIGNOFF) \
	  --part-signoff $(PART_SIGNOFF) $(foreach source,$(VIEW_SOURCES),--source $(source)) --currents $(BUMP_CURRENTS) \
	  $(foreach patch,$(VIEWS_ECO),--eco $(patch)) --reference $(VIEWS_REFERENCE) \
	  --reference-compare $(VIEWS_WORK)/release_compare.rpt --out $(VIEWS)/MANIFEST.txt

# CLOCK LATENCY ACROSS LEVELS
# Insertion delay from the clk and pclk pins to every clock pin of the flat block, and the transition at
# each input, one laypnr session a corner, for the integration notes.
LATENCY_OUT ?= $(BUILD)/signoff-top/clock_latency

.PHONY: top-clock-latency
top-clock-latency:
	rm -rf $(LATENCY_OUT)
	mkdir -p $(LATENCY_OUT)
	for corner in SS TT FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner SDC=constraints/pnc_top.sdc \
	    TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v PART_NETLIST=$(PART_SIGNOFF)/layout/final.v \
	    TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef PART_SPEF=$(PART_SIGNOFF)/parasitics/$$corner.spef \
	    $(LAYPNR) -threads $(TOP_CORES) -exit scripts/clock_latency.tcl > $(LATENCY_OUT)/$$corner.log 2>&1 \
	    || { tail -3 $(LATENCY_OUT)/$$corner.log; exit 1; }; \
	  grep -q 'CLOCK LATENCY DONE' $(LATENCY_OUT)/$$corner.log || exit 1; \
	  echo "$$corner"; grep -E '^Clock |latency$$|^TRANSITION' $(LATENCY_OUT)/$$corner.log; \
	done

# INSTANCES AND SLVT SHARE
# Instances of each level's final DEF without fill, the block's total, and each level's SLVT share
# against 32%. COUNT_PART_DEF may name another partition DEF, to see the check fail.
COUNT_OUT ?= $(BUILD)/signoff-top/instance_count.rpt
COUNT_PART_DEF ?= $(PART_SIGNOFF)/layout/final.def
COUNT_LEFS = $(foreach kind,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(kind)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(TOP_ABSTRACT)/pnc_part.lef

.PHONY: instance-count
instance-count:
	python3 scripts/instance_count.py --part-def $(COUNT_PART_DEF) --top-def $(TOP_SIGNOFF)/layout/final.def \
	  $(foreach lef,$(COUNT_LEFS),--lef $(lef)) --out $(COUNT_OUT)

# PORT SKEW ACROSS LEVELS
# Clock arrival at the port registers of the stripe and of each partition copy, flat as above, one
# laypnr session a corner; fails where any lies more than SKEW_LIMIT_PS from the mean of all registers.
SKEW_OUT ?= $(BUILD)/signoff-top/port_skew
SKEW_LIMIT_PS ?= 30
SKEW_SDC ?= constraints/pnc_top.sdc

.PHONY: top-port-skew
top-port-skew:
	rm -rf $(SKEW_OUT)
	mkdir -p $(SKEW_OUT)
	for corner in SS TT FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner LIMIT_PS=$(SKEW_LIMIT_PS) OUT=$(SKEW_OUT) SDC=$(SKEW_SDC) \
	    TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v PART_NETLIST=$(PART_SIGNOFF)/layout/final.v \
	    TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef PART_SPEF=$(PART_SIGNOFF)/parasitics/$$corner.spef \
	    $(LAYPNR) -threads $(TOP_CORES) -exit scripts/port_skew.tcl > $(SKEW_OUT)/$$corner.log 2>&1 \
	    || { tail -3 $(SKEW_OUT)/$$corner.log; exit 1; }; \
	  grep -v '^misses' $(SKEW_OUT)/port_skew_$$corner.rpt; \
	done

# HOLD REQUIREMENT AT THE PARTITION'S INPUTS
# The hold time that the partition's view sets at each of the 512 din_data pins of the routed top, as the
# top's timer takes it on the worst hold path at SS, with the top's sign-off extraction. It records how
# the partition's tree reaches the top, and fails only where the report cannot be read.
PORT_HOLD_OUT ?= $(BUILD)/signoff-top/port_hold
PORT_HOLD_DEF ?= $(TOP_RESULTS)/6_final.def

.PHONY: top-port-hold
top-port-hold:
	rm -rf $(PORT_HOLD_OUT)
	mkdir -p $(PORT_HOLD_OUT)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=slow OUT=$(PORT_HOLD_OUT) SDC=constraints/pnc_top.sdc DEF=$(PORT_HOLD_DEF) \
	  SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef \
	  EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(TOP_ABSTRACT)/pnc_part.lef" \
	  EXTRA_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(TOP_ABSTRACT)/pnc_part_slow.lib" \
	  $(LAYPNR) -threads $(TOP_CORES) -exit scripts/port_hold.tcl > $(PORT_HOLD_OUT)/port_hold.log 2>&1; \
	  status=$$?; grep -h '^PORT HOLD' $(PORT_HOLD_OUT)/port_hold.log; \
	  test $$status -eq 0 && grep -q '^PORT HOLD din_data' $(PORT_HOLD_OUT)/port_hold.log

# SPEC-POWER DROP
# Our own static drop of each level's signed-off layout, scripts/static_drop.tcl, one session a level.
# Case spec is 1.25 times the peak power with the memories at the specification's figures (macro_mw),
# the top fed over each bump's 16 um pad and the partition over a box at each landing point. Case signoff
# is sign-off's power with its sources (five 2 um points a bump), to compare with its voltage tables.
# The solver's nodes lie 0.64 um apart along the partition's M6 straps, and a landing box that holds
# none feeds nothing, without a warning. So each box is 0.642 um along the strap, over the 0.544 um
# crossing with the top's M7, and holds the node or the two nodes nearest its landing point.
# The analysis runs in openroad. laypnr's solver meshes the grid more coarsely: with the same script at
# sign-off's power and sources it read the top's worst VDD drop as 10.5 mV against sign-off's 9.74, and
# single cells up to 5.8 mV apart, where openroad came within 0.07 mV of the worst and 0.33 mV at any cell.
# The bumps' currents of a rail must add up to P/V. BUMP_TABLES may name other current tables of the top,
# to see that check fail.
# Those currents count every M9 node of a pad as held at the rail's voltage, so each pad's nodes are
# checked in the top's current tables, 14 x 16 um about each bump of the sign-off configuration, before
# the partition runs. SPEC_SOURCES may name a folder of other source files for the top's spec case, to
# see that check fail.
SPEC_DROP_OUT ?= $(BUILD)/signoff-top/spec_drop
SPEC_SOURCES ?=
# At the 1.2 GHz grade the memories' specification figures scale with the clock, 930 / 833 = 1.11645.
MEMORY_SCALE ?= 1
SPEC_DROP_EXE ?= openroad -no_init -no_splash
SPEC_DROP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach kind,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(kind)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
BUMP_TABLES ?=

define spec_drop_level
	SETUP=$(SPEC_DROP_OUT)/setup/$(1) OUT=$(SPEC_DROP_OUT)/$(1) CASES='spec signoff' CURRENT_CASES=$(3) \
	  LEFS='$(SPEC_DROP_LEFS) $(4)' DEF=$(2) \
	  $(SPEC_DROP_EXE) -threads $(TOP_CORES) -exit scripts/static_drop.tcl > $(SPEC_DROP_OUT)/$(1).log 2>&1 \
	  || { tail -5 $(SPEC_DROP_OUT)/$(1).log; exit 1; }
	grep -q 'STATIC DROP DONE' $(SPEC_DROP_OUT)/$(1).log
	grep -E '^(spec|signoff):|^Net  |Total power|Worstcase IR drop' $(SPEC_DROP_OUT)/$(1).log
endef

.PHONY: top-spec-drop
top-spec-drop:
	rm -rf $(SPEC_DROP_OUT)
	python3 scripts/spec_drop.py setup --top $(TOP_SIGNOFF) --part $(PART_SIGNOFF) \
	  --top-limits signoff/pnc_top.limits.toml --part-limits signoff/pnc_part.limits.toml \
	  --top-config signoff/pnc_top.common.toml --part-sources signoff/pnc_part.sources.toml \
	  --bump-pad 16 --point-size 2 --landing-width 0.642 --landing-height 0.544 \
	  --memory-scale $(MEMORY_SCALE) --out $(SPEC_DROP_OUT)
	$(if $(SPEC_SOURCES),cp $(SPEC_SOURCES)/spec_VDD.vsrc $(SPEC_SOURCES)/spec_VSS.vsrc $(SPEC_DROP_OUT)/setup/top/)
	$(call spec_drop_level,top,$(TOP_SIGNOFF)/layout/final.def,spec,$(TOP_ABSTRACT)/pnc_part.lef)
	python3 scripts/spec_drop.py pads --top-config signoff/pnc_top.common.toml --tables $(SPEC_DROP_OUT)/top/spec \
	  --pad-width 14 --pad-height 16 --out $(SPEC_DROP_OUT)/bump_pads.rpt
	$(call spec_drop_level,part,$(PART_SIGNOFF)/layout/final.def,,)
	python3 scripts/spec_drop.py currents --setup $(SPEC_DROP_OUT)/setup \
	  --tables $(or $(BUMP_TABLES),$(SPEC_DROP_OUT)/top/spec) --out $(SPEC_DROP_OUT)/bump_currents.csv

# FLAT DROP
# Both levels' drops added per cell at 1.25 times peak power, at the specification's figures from our
# own analysis and at sign-off's power from its own tables, both held to 3%, with a PNG a rail of
# each. Our analysis at sign-off's power must agree with sign-off's tables. IR_TOP_TABLES may name other
# voltage tables of the top's sign-off, and IR_SPEC_TOP_TABLES of the top at the specification's power,
# to see the checks fail.
IR_OUT ?= $(BUILD)/signoff-top/ir_map
IR_TOP_TABLES ?=
IR_SPEC_TOP_TABLES ?=

.PHONY: top-ir-map
top-ir-map: top-spec-drop
	rm -rf $(IR_OUT)
	python3 scripts/ir_map.py --top $(TOP_SIGNOFF) --part $(PART_SIGNOFF) --config signoff/pnc_top.common.toml \
	  --spec $(SPEC_DROP_OUT) --lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(if $(IR_TOP_TABLES),--top-ir $(IR_TOP_TABLES)) \
	  $(if $(IR_SPEC_TOP_TABLES),--spec-top-ir $(IR_SPEC_TOP_TABLES)) --out $(IR_OUT)

# PEAK POWER
# The workload's power with the memories at the specification's figures (the limits' macro_mw), by
# partition copy, stripe and macro type, beside sign-off's power_mw, which adds each memory's table power.
# The logic power, every cell but the memories, by class and by unit at each level. The block's logic,
# four partition copies and the stripe, must stay within POWER_LOGIC_LIMIT in mW, and the memories' table
# power in sign-off's figures within 1% of POWER_MEMORY_TABLE, 109.21 mW at release 1.1's sign-off.
# POWER_INSTANCES and POWER_PART_INSTANCES may name other instance tables of the top and the partition,
# and POWER_PART_LIMITS another partition limits file, to see the check fail.
POWER_OUT ?= $(BUILD)/signoff-top/power_breakdown.rpt
POWER_INSTANCES ?=
POWER_PART_INSTANCES ?=
POWER_PART_LIMITS ?= signoff/pnc_part.limits.toml
POWER_LOGIC_LIMIT ?= 58.2
POWER_MEMORY_TABLE ?= 109.21

.PHONY: top-power
top-power:
	python3 scripts/power_breakdown.py --top $(TOP_SIGNOFF) --part $(PART_SIGNOFF) \
	  --top-limits signoff/pnc_top.limits.toml --part-limits $(POWER_PART_LIMITS) \
	  $(if $(POWER_INSTANCES),--instances $(POWER_INSTANCES)) \
	  $(if $(POWER_PART_INSTANCES),--part-instances $(POWER_PART_INSTANCES)) \
	  --logic-limit-mw $(POWER_LOGIC_LIMIT) --memory-table-mw $(POWER_MEMORY_TABLE) \
	  --memory-scale $(MEMORY_SCALE) --out $(POWER_OUT)

# LAYOUT PICTURE
# The routed top's floorplan for the README, drawn from both levels' final DEF: partitions, macros, the M7
# straps and their corridors, and the bump pads, which must match the sign-off bump plan. PICTURE_BUMPS
# may name another sign-off configuration, to see that check fail.
# KLayout lays out text only in its Qt application, so the script runs under -z on the offscreen
# platform. Under -zz it crashes at the first label.
PICTURE_DEF ?= $(TOP_RESULTS)/6_final.def
PICTURE_BUMPS ?= signoff/pnc_top.common.toml
PICTURE_OUT ?= doc/layout.png
PICTURE_LEFS = $(TOP_ABSTRACT)/pnc_part.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

.PHONY: top-layout-picture
top-layout-picture:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(PICTURE_DEF) PART_DEF=$(PART_RESULTS)/6_final.def \
	  LEFS="$(PICTURE_LEFS)" POWER_CONFIG=$(PICTURE_BUMPS) IMAGE=$(PICTURE_OUT) WIDTH=360 \
	  klayout -z -r flow/pnc_top/picture.py
	test -s $(PICTURE_OUT)

# ROUTED PICTURE
# The routed top drawn from both levels' final DEF, turned a quarter to the left with north at the left:
# placed cells in grey (filler, tap and decap cells left out), signal wires by layer, the grid's M5 to M7
# straps solid, the M8 and M9 mesh in a sparse tint, macros by master, and the bump pads' M9 strips in
# red (VDD) and blue (VSS). The partition's own DEF fills each partition copy.
ROUTED_PICTURE_OUT ?= doc/top_routed.png

.PHONY: top-routed-picture
top-routed-picture:
	mkdir -p $(dir $(ROUTED_PICTURE_OUT))
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/6_final.def PART_DEF=$(PART_RESULTS)/6_final.def \
	  PART_LEF=$(TOP_ABSTRACT)/pnc_part.lef LEFS="$(SPEC_DROP_LEFS)" BUMP_PAD=16 IMAGE=$(ROUTED_PICTURE_OUT) \
	  WIDTH=1600 klayout -zz -r flow/pnc_top/routed_picture.py
	test -s $(ROUTED_PICTURE_OUT)
