TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
LANE_VIEWS ?= $(PROJECT_ROOT)/build/iris_vpu/lane_views

export DESIGN_NAME = iris_vpu
export PLATFORM = asap7

# libraries
# RVT first gives taps, ties and fillers; synthesis and repair mix in LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(LANE_VIEWS)/iris_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/iris_lane_SS.lib
# The platform overwrites this list, so it is held here. Flops with a Q output, falling-edge and
# asynchronous flops and latches have no scan twin.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
export DONT_USE_CELLS

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/iris_vpu_func.sdc

# floorplan
# Two rows of four lanes around an 84.24 um band, lanes 6 um from the die edge and 11.99 um apart.
export DIE_AREA = 0 0 451.116 416.880
export CORE_AREA = 1.080 1.080 450.036 415.800
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan_lanes.tcl
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 6.0
export PDN_TCL = $(TOP_FLOW)/floorplan_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place_clock_roots.tcl
export SPARE_TCL = $(PROJECT_ROOT)/flow/place_spares.tcl
export SPARE_PLAN = $(TOP_FLOW)/spares.txt
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/place_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place_scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_checks.tcl

# run
export SKIP_REPORT_METRICS = 1

# clock tree, routing and final report
# The root Makefile runs these stages with BACK_END=1, so that placement keeps its single slow
# corner and the placed database stays as it was.
ifeq ($(BACK_END),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/iris_lane_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/iris_lane_FF.lib
export TOP_SDC = $(PROJECT_ROOT)/constraints/iris_vpu_func.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# clock tree
# The tree uses the lane's own clock buffer, so that both levels scale alike across corners.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_wires.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_modes.tcl
export ROUTE_TOOL_TCL = $(PROJECT_ROOT)/tools/route_quiet.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_report.tcl

# final report and layout
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_corners.tcl
LANE_GDS ?= $(PROJECT_ROOT)/build/iris_lane/flow/results/asap7/iris_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
endif
