# PICTURES
# The router draws nothing, and the open layout tool's own image writer failed offscreen, so the
# layout viewer renders each saved DEF.
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

$(PART_DIR)/pictures/%.png: $(PART_RESULTS)/%.def flow/picture.py
	mkdir -p $(dir $@)
	LEFS="$(PICTURE_LEFS)" DEF=$< IMAGE=$@ klayout -zz -r flow/picture.py > $@.log 2>&1
	test -s $@

.PHONY: part-pictures
part-pictures: $(foreach stage,2_floorplan 3_3_place_gp 3_place 4_cts 5_2_route 6_final,$(if $(wildcard $(PART_RESULTS)/$(stage).def),$(PART_DIR)/pictures/$(stage).png))

# FLOORPLAN CHECK
# PART_PENDING names the pending list, where a utilization outside the band may stand with its figure.
PART_PENDING ?= signoff/pending

.PHONY: part-check-floorplan
part-check-floorplan:
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PART_RESULTS)/3_3_place_gp.def CONFIG=flow/pnc_part/config.mk PENDING=$(PART_PENDING) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

# CLOCK SLEW CHECK
# Clock slew at every clock pin of the routed partition, for each corner and mode.
PART_SLEW_DEF ?= $(PART_RESULTS)/6_final.def
PART_SLEW_SPEF ?= $(PART_RESULTS)/6_final.spef

.PHONY: part-check-clock-slew
part-check-clock-slew:
	mkdir -p $(PART_DIR)/clock_slew
	status=0; \
	for sdc in constraints/pnc_part.sdc constraints/pnc_part_shift.sdc; do \
	  for corner in slow fast typical; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PART_SLEW_DEF) SPEF=$(PART_SLEW_SPEF) SDC=$$sdc CORNER=$$corner \
	      openroad -no_init -no_splash -exit -threads 4 scripts/check_clock_slew.tcl \
	      > $(PART_DIR)/clock_slew/$$corner-$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	    grep -h '^\(PASS\|FAIL\|INFO\|OVER\)' $(PART_DIR)/clock_slew/$$corner-$$(basename $$sdc .sdc).log \
	      || { echo "FAIL $$corner $$sdc: no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status

# TOP CLOCK SLEW CHECK
# The same at every clock pin of a routed top, with the sign-off extraction of each corner and the
# partition's views. Both modes' constraints hold the clock paths to 60 ps at every corner, as the
# partition's do. TOP_SLEW_LIMIT in ps may set a tighter limit, to see the check fail. TOP_SLEW_* name
# the layout.
TOP_SLEW_DEF ?= $(TOP_RESULTS)/6_final.def
TOP_SLEW_SIGNOFF ?= $(BUILD)/signoff/pnc_top
TOP_SLEW_VIEWS ?= $(TOP_ABSTRACT)
TOP_SLEW_LIMIT ?=
TOP_SLEW_OUT ?= $(BUILD)/signoff-top/clock_slew

.PHONY: top-check-clock-slew
top-check-clock-slew:
	mkdir -p $(TOP_SLEW_OUT)
	status=0; \
	for sdc in constraints/pnc_top.sdc constraints/pnc_top_shift.sdc; do \
	  for pair in slow:SS fast:FF typical:TT; do corner=$${pair%%:*}; tag=$${pair##*:}; \
	    log=$(TOP_SLEW_OUT)/$$corner-$$(basename $$sdc .sdc).log; \
	    PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_SLEW_DEF) SPEF=$(TOP_SLEW_SIGNOFF)/parasitics/$$tag.spef SDC=$$sdc \
	      CORNER=$$corner LIMIT=$(TOP_SLEW_LIMIT) \
	      EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(TOP_SLEW_VIEWS)/pnc_part.lef" \
	      EXTRA_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(TOP_SLEW_VIEWS)/pnc_part_$$corner.lib" \
	      openroad -no_init -no_splash -exit -threads 4 scripts/check_clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -h '^\(PASS\|FAIL\|INFO\|OVER\)' $$log || { echo "FAIL $$corner $$sdc: no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status

# SPARE CHECK
# Each level's spare groups in its final DEF against the spare cell plan: the kit from the level's
# configuration, the number of groups and the farthest register from a group. SPARE_USED names the
# lists of the partition's spares that ECOs have taken, SPARE_TOP_USED the stripe's.
SPARE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SPARE_PART_DEF ?= $(PART_RESULTS)/6_final.def
SPARE_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
SPARE_OUT ?= $(BUILD)/signoff-top/spare_check

.PHONY: spare-check
spare-check:
	mkdir -p $(SPARE_OUT)
	status=0; \
	python3 scripts/spare_check.py --def $(SPARE_PART_DEF) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --config flow/pnc_part/config.mk --groups 32 --max-distance 18 --level pnc_part $(foreach list,$(SPARE_USED),--used $(list)) \
	  > $(SPARE_OUT)/pnc_part.rpt || status=1; \
	python3 scripts/spare_check.py --def $(SPARE_TOP_DEF) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --config flow/pnc_top/config.mk --groups 18 --max-distance 20 --level pnc_top \
	  $(foreach list,$(SPARE_TOP_USED),--used $(list)) > $(SPARE_OUT)/pnc_top.rpt || status=1; \
	grep -h "^level\|^groups\|^held_low\|^farthest\|^miss\|SPARE CHECK" $(SPARE_OUT)/pnc_part.rpt $(SPARE_OUT)/pnc_top.rpt; \
	exit $$status
