# DESIGN
export DESIGN_NAME = pnc_top
export DESIGN_NICKNAME = pnc_top
export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/../..)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pnc_top.sdc

# LIBRARIES
# The partition's views come from its routed database, or from a placed one before it is routed.
export PART_VIEWS ?= $(PROJECT_ROOT)/build/flow/pnc_top/main/abstract
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PART_VIEWS)/pnc_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)/pnc_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)/pnc_part_fast.lib
# The register files have no layout, and the partition's GDS holds its memories as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Four partitions of 129.6 x 86.4 um stand in one column with 4.32 um beside them on each side for the
# west and east port buffers. From south to north: P3, channel, P2, channel, stripe, channel, P1,
# channel, P0. Every size is a whole number of 8.64 um, which holds whole rows (0.27 um), sites
# (0.054 um) and tracks of M1 to M9, so partition pins and grid straps stay on track.
export SIDE_MARGIN = 4.32
export CHANNEL = 8.64
export STRIPE_HEIGHT = 34.56
export DIE_AREA = 0 0 138.24 414.72
export CORE_AREA = 0 0 138.24 414.72
export FOOTPRINT_TCL = $(FLOW_ROOT)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1.08 0.54
export TAPCELL_TCL = $(FLOW_ROOT)/taps.tcl
export PDN_TCL = $(FLOW_ROOT)/grid.tcl

# POWER GRID
# The stripe's own M5 and M6 straps repeat the partition's pitch. M7 straps stand at a fixed offset from
# the partitions' west edge, VDD then VSS half a pitch on, so each crosses and lands on every partition
# M6 strap. M8 and M9 carry power only, VDD and VSS interleaved.
export GRID_M5_PITCH = 4.32
export GRID_M5_WIDTH = 0.12
export GRID_M5_OFFSET = 0.6
export GRID_M6_PITCH = 4.32
export GRID_M6_WIDTH = 0.544
export GRID_M6_OFFSET = 1.08

# M7 is held to 0.544 um by the kit's width table, so the drop is met by pitch: at 8.64 um the
# estimated drop was 2.8%, at 4.32 um with the wider mesh above it 1.5%, against 1.7% for the top.
# At 1.2 GHz the top draws 11% more, and 2.88 um with the register files' denser straps takes the worst
# VSS drop from 11.35 to 9.39 mV at release 1.3's power (the speed grade plan, Power grid and drop).
export GRID_M7_PITCH = 2.88
export GRID_M7_WIDTH = 0.544
export GRID_M7_OFFSET = 2.16

# M8 may be 2 um wide at most, and straps that wide keep 1 um apart. At a 6 um pitch every pad, 16 um tall,
# lies over two or three whole M8 straps of its rail, wherever the 50 um bump rows fall.
export GRID_M8_PITCH = 6.0
export GRID_M8_WIDTH = 2.0
export GRID_M8_OFFSET = 2.16
export GRID_M9_PITCH = 6.0
export GRID_M9_WIDTH = 2.0

# BUMPS
# Centres on a 50 um grid, centred on the die: 3 columns and 8 rows, whose outer ones lie 19.12 um and
# 32.36 um inside the edges. VDD where column plus row is even.
export BUMP_PITCH = 50
export BUMP_COLUMNS = 3
export BUMP_ROWS = 8
export BUMP_PAD = 16
export POST_PDN_TCL = $(FLOW_ROOT)/bumps.tcl

# SCAN
# Flops are swapped after the floorplan and stitched into the stripe's four chains after global
# placement, where scan_en also gets its buffer tree.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/pnc_part/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scan_stitch.tcl

# SPARE CELLS
# Groups of tied LVT spares for ECOs on metal alone (the spare cells note): a grid over the stripe's band
# between the second and third partition, and two groups beside each of the APB, configuration and status
# blocks. The stripe's kit holds four flops and two selects, since its changes are mostly registers.
export SPARE_KIT = INVx2 2 BUFx4 1 NAND2xp5 2 NOR2xp33 2 NAND3xp33 1 NOR3xp33 1 AOI21xp5 1 OAI21xp5 1 \
  AO21x1 1 AO22x1 2 OR4x1 1 AND4x1 1 XOR2xp5 1 XNOR2xp5 1 SDFHx1 4 TIEHIx1 1
export SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)
export SPARE_COLUMNS = 11.52 34.56 57.6 80.64 103.68 126.72
export SPARE_ROWS = 194.4 220.3
export SPARE_CENTRES = u_apb. u_config. u_status.
export SPARE_CENTRE_OFFSETS = -3 3
# The 4.32 um side margins carry the port buffers and the wires between the pins and the partitions.
export SPARE_EDGE = 4.32

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/regions.tcl
export PLACE_DENSITY = 0.57
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/repair_placed.tcl

# DFFHQx4 has no scan twin. The platform sets this list after us, so it is held with override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS

# CLOCK TREE
# The register files' inputs need about 50 ps of hold at every corner, which the margin and repair
# provide in the gap between them. Timing is repaired after the tree in our own hook, once the
# constraints are read again against the built tree. The flow has dropped SDC_FILE by then, so the path
# goes by a name of our own.
export PRE_CTS_TCL = $(FLOW_ROOT)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/clock_built.tcl
export TOP_SDC = $(SDC_FILE)
# Routing made the stripe's registers 15 to 18 ps later against the partitions' pins at SS than the
# placement estimate on which the tree is balanced, and some 8 ps at FF.
export CLOCK_ROUTE_DRIFT_PS = 15
export HOLD_SLACK_MARGIN = 10
# Flat timing at 833 ps read up to 4.7 ps worse than each level alone (the speed grade plan, Release 1.3
# at 833 ps), so repair aims 5 ps above the period.
export SETUP_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_ROOT)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/save_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/save_detail_route.tcl

# FINISH
# Fill takes the platform's filler and decap cells, so every row is full. The partition's GDS is merged
# into the top's.
export POST_FILLCELL_TCL = $(FLOW_ROOT)/save_fill.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/final_record.tcl
export SKIP_REPORT_METRICS = 1
export PART_GDS ?=
export ADDITIONAL_GDS = $(PART_GDS)

# RECORDS
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/save_detail_place.tcl
