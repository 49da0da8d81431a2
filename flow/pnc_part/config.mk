# DESIGN
export DESIGN_NAME = pnc_part
export DESIGN_NICKNAME = pnc_part
export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/../..)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pnc_part.sdc

# LIBRARIES
# LVT sets the registers and the clock tree. SLVT is there for repair only, and is held to 32% of instances.
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# FLOORPLAN
# The core is one macro column tall, 2 x 42 um plus a 1.2 um keep-out at each end. The width is the
# one whole number of 8.64 um that gives both 52 to 56% utilization of cells, taps and macros at global
# placement and an aspect ratio of 1.5 to 1.7 (the area recovery plan). 8.64 um holds whole rows
# (0.27 um), sites (0.054 um) and M5 and M6 tracks (0.048 and 0.064 um).
export CORE_HEIGHT = 86.4
export CORE_WIDTH = 129.6
export DIE_AREA = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)
export CORE_AREA = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)
export MACRO_KEEP_OUT = 1.2
# The two macros of a column stand 72 nm apart for M4 spacing at the seam, so the upper one keeps
# 1.128 um from the north core edge.
export MACRO_SEAM = 0.072
export MACRO_ROWS_HALO_X = $(MACRO_KEEP_OUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEP_OUT)
export MACRO_PLACE_HALO = $(MACRO_KEEP_OUT) $(MACRO_KEEP_OUT)
export FOOTPRINT_TCL = $(FLOW_ROOT)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/macros.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/taps.tcl
export PDN_TCL = $(FLOW_ROOT)/grid.tcl

# POWER GRID
# M6 straps are the partition's supply pins. The top's M7 straps land on them, so their pitch and
# offset from the partition's origin are fixed here: VSS centred at 1.08 um and VDD at 1.464 um, then
# every 4.32 um. M5 runs at the same pitch (VDD at 0.6 um, VSS beside it) and gets a second set, half a
# pitch over, in each logic gap.
# The top leaves M7 out over the first and last macro columns, so the macros there are fed sideways
# along M6 from the next landings. At 0.288 um M6 and 0.12 um M5 that dropped 0.90% on VSS, against
# 0.5% allowed. M6 takes the widest width the kit's table allows, 0.544 um, and M5 0.216 um.
export GRID_M6_PITCH = 4.32
export GRID_M6_WIDTH = 0.544
export GRID_M6_SPACING = 0.096
export GRID_M6_OFFSET = 1.08
export GRID_M5_PITCH = 4.32
export GRID_M5_WIDTH = 0.216
export GRID_M5_SPACING = 0.072
export GRID_M5_OFFSET = 0.6
export GRID_CORRIDOR = 2.4

# SCAN
# Flops are swapped after the floorplan and stitched into four chains after global placement, where
# scan_en also gets its buffer tree.
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scan_stitch.tcl

# SPARE CELLS
# Groups of tied LVT spares for ECOs on metal alone (the spare cells note): a grid over the four logic
# regions between the memory columns, and one group at each subband's stage-204 registers and at each
# interpolator. They are made after scan stitching, so no chain takes a spare flop.
export SPARE_KIT = INVx2 2 BUFx4 1 NAND2xp5 2 NOR2xp33 2 NAND3xp33 1 NOR3xp33 1 AOI21xp5 1 OAI21xp5 1 \
  AO21x1 1 AO22x1 1 OR4x1 1 AND4x1 1 XOR2xp5 1 XNOR2xp5 1 SDFHx1 1 TIEHIx1 1
export SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)
export SPARE_COLUMNS = 10.8 43.2 86.4 118.8
export SPARE_ROWS = 10.8 32.4 54.0 75.6
export SPARE_CENTRES = $(foreach slice,0 1 2 3 4 5 6 7,g_slice[$(slice)].u_slice.u_derotator.derotated \
  g_slice[$(slice)].u_slice.u_interpolator.)

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/repair_placed.tcl

# DFFHQx4 has no scan twin. The platform sets this list after us, so it is held with override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS

# CLOCK TREE
# The macros' inputs need about 50 ps of hold at every corner, which the margin and repair provide.
# Timing is repaired after the tree in our own hook, once the constraints are read again against the
# built tree. The flow has dropped SDC_FILE by then, so the path goes by a name of our own.
export PRE_CTS_TCL = $(FLOW_ROOT)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/clock_built.tcl
export PART_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Flat timing at 833 ps read up to 4.7 ps worse than each level alone (the speed grade plan, Release 1.3
# at 833 ps), so repair aims 5 ps above the period.
export SETUP_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# ROUTING
# M6 is the top layer for signals and supply alike. The top's M7 straps and corridors lie above it.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(FLOW_ROOT)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/save_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/save_detail_route.tcl

# FINISH
# Fill takes the platform's filler and decap cells, so every row is full.
export POST_FILLCELL_TCL = $(FLOW_ROOT)/save_fill.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/final_report.tcl
export SKIP_REPORT_METRICS = 1

# RECORDS
export POST_PDN_TCL = $(FLOW_ROOT)/macro_vias.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/save_detail_place.tcl
