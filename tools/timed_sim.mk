# TIMED SIMULATION
# The routed top runs every case of the bench and a scan shift of the whole stripe in Poppy, with the
# delays that laypnr's timer gives at one corner. TIMED_BUILD names the build that holds both levels'
# routed results and sign-off runs where make signoff lays them out from main's source, whose bench and
# cases run. Each may be named alone, so that an older release's layouts and patched source can be run.
TIMED_BUILD ?= $(BUILD)
TIMED_TOP_RESULTS ?= $(TIMED_BUILD)/flow/pnc_top/main/results/asap7/pnc_top/base
TIMED_PART_RESULTS ?= $(TIMED_BUILD)/flow/pnc_part/main/results/asap7/pnc_part/base
TIMED_TOP_SIGNOFF ?= $(TIMED_BUILD)/signoff/pnc_top
TIMED_PART_SIGNOFF ?= $(TIMED_BUILD)/signoff/pnc_part
TIMED_SOURCE ?= .
TIMED_OUT ?= $(BUILD)/timed_sim
TIMED_CORES ?= 4

# SS with the late derate gives the setup-like delays (max). TIMED_CORNER=FF with TIMED_MTM=min gives the
# hold-like ones.
TIMED_CORNER ?= SS
TIMED_MTM ?= max

TIMED_TOP_NETLIST = $(TIMED_TOP_RESULTS)/6_final.v
TIMED_PART_NETLIST = $(TIMED_PART_RESULTS)/6_final.v
TIMED_SDF ?= $(TIMED_OUT)/sdf
TIMED_COPIES = u_part0 u_part1 u_part2 u_part3
TIMED_CASES ?= $(BENCH_TESTS)

# Violations before this time are the first clock edge meeting the reset that the bench drops a quarter
# period before it, with the clock about 300 ps deep at SS.
TIMED_FROM_PS ?= 1000
# For the same reason the outputs may load zero one edge late after that first reset. Output errors
# before this edge, the first one that the model defines after it, are counted apart.
TIMED_FIRST_EDGES ?= 5

.PHONY: timed-sdf timed-models timed-apb timed-scan-shift timed-sim

# DELAYS
# One laypnr session a mode. The top reads both levels' netlists and SPEFs, each partition copy at its
# path, so that every copy is timed in its place (scripts/write_sdf.tcl). scripts/split_sdf.py gives the
# top and each copy a file of their own. The partition alone is written too, from its own constraints.
# write_sdf leaves out the arcs that start at an output, such as a full adder's CON to SN, which no
# specify path of the kit's models can take. -compute_unused_arcs gives a value to the arcs that the
# mode's case analysis holds constant, since the other mode drives them.
TIMED_SDF_OPTIONS = -compute_unused_arcs

timed-sdf:
	rm -rf $(TIMED_SDF)
	for mode in func shift; do \
	  mkdir -p $(TIMED_SDF)/$$mode; \
	  sdc=constraints/pnc_top$$(test $$mode = shift && echo _shift).sdc; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(TIMED_CORNER) LEVEL=pnc_top SDC=$$sdc SDF_OPTIONS=$(TIMED_SDF_OPTIONS) \
	    TOP_NETLIST=$(TIMED_TOP_NETLIST) TOP_SPEF=$(TIMED_TOP_SIGNOFF)/parasitics/$(TIMED_CORNER).spef \
	    PART_NETLIST=$(TIMED_PART_NETLIST) PART_SPEF=$(TIMED_PART_SIGNOFF)/parasitics/$(TIMED_CORNER).spef \
	    SDF=$(TIMED_SDF)/$$mode/pnc_top.sdf \
	    $(LAYPNR) -threads $(TIMED_CORES) -exit scripts/write_sdf.tcl > $(TIMED_SDF)/$$mode/pnc_top.log 2>&1 \
	    || { tail -5 $(TIMED_SDF)/$$mode/pnc_top.log; exit 1; }; \
	  sdc=constraints/pnc_part$$(test $$mode = shift && echo _shift).sdc; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(TIMED_CORNER) LEVEL=pnc_part SDC=$$sdc SDF_OPTIONS=$(TIMED_SDF_OPTIONS) \
	    PART_NETLIST=$(TIMED_PART_NETLIST) PART_SPEF=$(TIMED_PART_SIGNOFF)/parasitics/$(TIMED_CORNER).spef \
	    SDF=$(TIMED_SDF)/$$mode/pnc_part.sdf \
	    $(LAYPNR) -threads $(TIMED_CORES) -exit scripts/write_sdf.tcl > $(TIMED_SDF)/$$mode/pnc_part.log 2>&1 \
	    || { tail -5 $(TIMED_SDF)/$$mode/pnc_part.log; exit 1; }; \
	  ! grep -h "ERROR\|WARNING" $(TIMED_SDF)/$$mode/*.log | grep -v "LPN-0068\|STA-3198" || exit 1; \
	  grep -q '(DESIGN "pnc_part")' $(TIMED_SDF)/$$mode/pnc_part.sdf || exit 1; \
	  python3 scripts/split_sdf.py $(TIMED_SDF)/$$mode/pnc_top.sdf $(TIMED_SDF)/$$mode || exit 1; \
	done

# CELL MODELS
# The kit's RVT models with their specify blocks, written once as _L and once as _SL cells, for the
# cells that the two netlists use. The memories keep the bench's models, which have no timing: Poppy
# times them at their pins from the SDF file as macro shells.
timed-models:
	mkdir -p $(TIMED_OUT)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/timed_models.py $(TIMED_OUT)/cells.v $(TIMED_TOP_NETLIST) $(TIMED_PART_NETLIST)

TIMED_MODELS = $(TIMED_SOURCE)/tb/pnc_fault_pkg.sv $(TIMED_SOURCE)/tb/models/fakeram7_256x34.sv \
  $(TIMED_SOURCE)/tb/models/fakeregfile_32x46.sv $(TIMED_OUT)/cells.v $(TIMED_PART_NETLIST) $(TIMED_TOP_NETLIST)

# The top's file at the bench's instance of the top, each copy's at the copy. -sdf_port_wires lets the
# wires from the output buffers to the top's ports act. +neg_tchk keeps the flops' negative hold limits.
# $(1) is the bench's instance of the top, $(2) the mode.
timed_poppy = $(POPPY) sim --seed 1 --threads $(TIMED_CORES) --build-threads $(TIMED_CORES) \
  -sdf_port_wires +neg_tchk -sdf $(TIMED_MTM):$(1)=$(TIMED_SDF)/$(2)/top.sdf \
  $(foreach copy,$(TIMED_COPIES),-sdf $(TIMED_MTM):$(1).$(copy)=$(TIMED_SDF)/$(2)/$(copy).sdf)

# APB CASES
# Each case of TIMED_SOURCE runs in four states from X at its own period, as bench.mk gives it.
# A case passes when every file lands whole, the simulator reports no error, the bench ends on BENCH
# PASS and no timing check fails but at the start and at the synchronizers (tools/timed_check.py).
timed-apb: timed-models
	test -s $(TIMED_SDF)/func/top.sdf
	mkdir -p $(TIMED_OUT)/apb
	printf '%s\n' $(TIMED_SOURCE)/rtl/pnc_pkg.sv $(TIMED_MODELS) $(TIMED_SOURCE)/tb/pnc_tb.sv > $(TIMED_OUT)/apb/files.f
	@failed=""; \
	for test in $(TIMED_CASES); do \
	  period=$(BENCH_PERIOD_NS); \
	  case $$test in p833_*) period=$(BENCH_GRADE_PERIOD_NS);; esac; \
	  start=$$(date +%s); \
	  timeout 1800 $(call timed_poppy,pnc_tb.dut,func) -f $(TIMED_OUT)/apb/files.f -I $(TIMED_SOURCE)/tb \
	    --timescale 1ns/1ps --top pnc_tb -tchk_report $(TIMED_OUT)/apb/$$test.tchk \
	    +test=$$test +case_root=$(TIMED_SOURCE)/tests/cases +period_ns=$$period > $(TIMED_OUT)/apb/$$test.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(python3 tools/timed_check.py bench $(TIMED_OUT)/apb/$$test.log $(TIMED_OUT)/apb/$$test.tchk 5 $(TIMED_FROM_PS) $(TIMED_FIRST_EDGES)); \
	  checked=$$?; \
	  if [ $$status -eq 0 ] && [ $$checked -eq 0 ]; then verdict=pass; else verdict=FAIL; failed="$$failed $$test"; fi; \
	  printf '%-28s %s %5d s, exit %d, %s\n' $$test $$verdict $$seconds $$status "$$result"; \
	done; \
	if [ -n "$$failed" ]; then echo "TIMED APB FAIL:$$failed"; exit 1; fi; \
	echo "TIMED APB PASS"

# SCAN SHIFT
# scripts/scan_shift.py traces all twenty chains and writes the bench, which shifts at 100 MHz, the shift
# mode's clock. Its cells from Liberty are left out here for the timed models.
# TIMED_SPARES_TAKEN names the lists of spares that ECOs have taken, as SHIFT_SPARES_TAKEN does. A layout
# made from main's source has taken none.
TIMED_SPARES_TAKEN ?=
timed-scan-shift: timed-models
	test -s $(TIMED_SDF)/shift/top.sdf
	rm -rf $(TIMED_OUT)/shift
	mkdir -p $(TIMED_OUT)/shift
	PLATFORM_DIR=$(PLATFORM_DIR) SPARES_TAKEN="$(TIMED_SPARES_TAKEN)" python3 scripts/scan_shift.py $(TIMED_TOP_NETLIST) \
	  $(TIMED_OUT)/shift $(TIMED_PART_NETLIST)
	printf '%s\n' $(TIMED_MODELS) $(TIMED_OUT)/shift/scan_shift_tb.sv > $(TIMED_OUT)/shift/timed.f
	@start=$$(date +%s); \
	timeout 1800 $(call timed_poppy,scan_shift_tb.dut,shift) -f $(TIMED_OUT)/shift/timed.f --top scan_shift_tb \
	  -tchk_report $(TIMED_OUT)/shift/shift.tchk > $(TIMED_OUT)/shift/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h "^SCAN SHIFT" $(TIMED_OUT)/shift/sim.log; \
	python3 tools/timed_check.py shift $(TIMED_OUT)/shift/sim.log $(TIMED_OUT)/shift/shift.tchk 5 $(TIMED_FROM_PS); \
	checked=$$?; \
	echo "$$seconds s, exit $$status"; \
	test $$status -eq 0 && test $$checked -eq 0 && echo "TIMED SCAN SHIFT PASS"

timed-sim: timed-sdf
	$(MAKE) --no-print-directory timed-scan-shift
	$(MAKE) --no-print-directory timed-apb
