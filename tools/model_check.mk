# HAND-OFF MODEL CHECK
# Each level's Liberty model against the flat timing of its routed netlist with the sign-off extraction
# (each partition copy's read at its path), port by port: the same constraints timed on the netlist and
# on a wrapper around the model, one laypnr session for each level, mode, corner and view. The top's
# shift mode has a model of its own (pnc_top_shift_<corner>.lib), and where that is missing the
# functional one stands in, as a chip would use it. The partition's one model serves both modes, as in
# the top's build. Fails where a model is optimistic by more than MODEL_LIMIT_PS at any port, or leaves
# untimed a path that the netlist times. MODEL_VIEWS may name a folder with a changed model, to see the
# check fail.
MODEL_VIEWS ?= $(BUILD)/views
MODEL_OUT ?= $(BUILD)/signoff-top/model_check
MODEL_CORNERS ?= SS FF
MODEL_LIMIT_PS ?= 5
MODEL_THREADS ?= 4
model_corner = $$(case $(1) in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac)

.PHONY: model-check
model-check:
	test -f $(TOP_SIGNOFF)/layout/final.v && test -f $(PART_SIGNOFF)/layout/final.v
	rm -rf $(MODEL_OUT)
	mkdir -p $(MODEL_OUT)
	python3 scripts/model_check.py wrapper $(TOP_SIGNOFF)/layout/final.v pnc_top $(MODEL_OUT)/pnc_top_wrapper.v
	python3 scripts/model_check.py wrapper $(PART_SIGNOFF)/layout/final.v pnc_part $(MODEL_OUT)/pnc_part_wrapper.v
	for level in pnc_top pnc_part; do \
	  for mode in func shift; do \
	    for tag in $(MODEL_CORNERS); do \
	      model=$${level}_$(call model_corner,$$tag); \
	      if [ $$level = pnc_top ] && [ $$mode = shift ]; then \
	        if [ -f $(MODEL_VIEWS)/$$level/$${level}_shift_$(call model_corner,$$tag).lib ]; then \
	          model=$${level}_shift_$(call model_corner,$$tag); \
	        else echo "no shift model of $$level at $$tag: the functional one stands in"; fi; \
	      fi; \
	      sdc=constraints/$$level.sdc; \
	      if [ $$mode = shift ]; then sdc=constraints/$${level}_shift.sdc; fi; \
	      signoff=$(PART_SIGNOFF); \
	      if [ $$level = pnc_top ]; then signoff=$(TOP_SIGNOFF); fi; \
	      for view in flat model; do \
	        session=$${level}_$${view}_$${mode}_$$tag; \
	        PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level VIEW=$$view MODE=$$mode CORNER=$$tag SDC=$$sdc OUT=$(MODEL_OUT) \
	          TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v PART_NETLIST=$(PART_SIGNOFF)/layout/final.v \
	          SPEF=$$signoff/parasitics/$$tag.spef PART_SPEF=$(PART_SIGNOFF)/parasitics/$$tag.spef \
	          MODEL_LIB=$(MODEL_VIEWS)/$$level/$$model.lib WRAPPER=$(MODEL_OUT)/$${level}_wrapper.v \
	          $(LAYPNR) -threads $(MODEL_THREADS) -exit scripts/model_check.tcl > $(MODEL_OUT)/$$session.log 2>&1 \
	          || { echo "session $$session failed:"; tail -3 $(MODEL_OUT)/$$session.log; }; \
	      done; \
	    done; \
	  done; \
	done
	python3 scripts/model_check.py compare $(MODEL_OUT) --corners $(MODEL_CORNERS) --limit $(MODEL_LIMIT_PS) \
	  --report $(MODEL_OUT)/model_check.rpt

# ABSTRACT CHECK
# Each level's LEF against its GDS and its final netlist's ports: every port a pin, with its direction,
# layer and die edge alike in LEF and GDS, the pin counts and the die size. ABSTRACT_TOP_LEF and
# ABSTRACT_PART_LEF may name a changed LEF, to see the check fail.
ABSTRACT_OUT ?= $(BUILD)/signoff-top/abstract_check
ABSTRACT_TOP_LEF ?= $(MODEL_VIEWS)/pnc_top/pnc_top.lef
ABSTRACT_PART_LEF ?= $(MODEL_VIEWS)/pnc_part/pnc_part.lef
ABSTRACT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: abstract-check
abstract-check:
	rm -rf $(ABSTRACT_OUT)
	mkdir -p $(ABSTRACT_OUT)
	status=0; \
	$(ABSTRACT_PYTHON) scripts/abstract_check.py --module pnc_top --lef $(ABSTRACT_TOP_LEF) \
	  --gds $(MODEL_VIEWS)/pnc_top/pnc_top.gds --netlist $(TOP_SIGNOFF)/layout/final.v \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(ABSTRACT_OUT)/pnc_top.rpt || status=1; \
	$(ABSTRACT_PYTHON) scripts/abstract_check.py --module pnc_part --lef $(ABSTRACT_PART_LEF) \
	  --gds $(MODEL_VIEWS)/pnc_part/pnc_part.gds --netlist $(PART_SIGNOFF)/layout/final.v \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(ABSTRACT_OUT)/pnc_part.rpt || status=1; \
	exit $$status
