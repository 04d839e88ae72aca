LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)

export DESIGN_NAME = iris_lane
export PLATFORM = asap7

# libraries
# RVT first gives taps, ties and fillers; synthesis and repair mix in LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib
# The platform overwrites this list, so it is held here. Flops with a Q output, falling-edge and
# asynchronous flops and latches have no scan twin.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
export DONT_USE_CELLS

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/iris_lane_func.sdc

# floorplan
export DIE_AREA = 0 0 100.764 159.840
export CORE_AREA = 1.080 1.080 99.684 158.760
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/floorplan_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(LANE_FLOW)/floorplan_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/place_spares.tcl
export SPARE_PLAN = $(LANE_FLOW)/spares.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/place_scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/place_pins.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/place_checks.tcl

# run
export SKIP_REPORT_METRICS = 1

# clock tree, routing and final report
# The root Makefile runs these stages with BACK_END=1. Placement keeps its single slow corner, so
# these settings leave the placed database unchanged.
ifeq ($(BACK_END),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LANE_SDC = $(PROJECT_ROOT)/constraints/iris_lane_func.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(LANE_FLOW)/cts_wires.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts_repair.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/route_report.tcl

# final report
export POST_FINAL_REPORT_TCL = $(LANE_FLOW)/final_corners.tcl
endif
