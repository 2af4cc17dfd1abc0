FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = leech_dsc
export DESIGN_NICKNAME = leech_dsc
export PLATFORM = asap7

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/leech_dsc.v
# the flow unsets SDC_FILE after synthesis, so the hooks read the constraints by their own name
export FUNC_SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE = $(FUNC_SDC_FILE)
export SHIFT_SDC_FILE ?= $(PROJECT_DIR)/constraints/shift.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# the RVT buffers are read only as the ports' driving cell
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# floorplan
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 1.6
export NOTCH_WIDTH_SHARE = 0.40
export NOTCH_HEIGHT_SHARE = 0.45
export ENGINE_BOUNDARY_SHARE = 0.40
export CORE_MARGIN_UM = 2.16
# fixed at RTL freeze: the size that the frozen netlist gives at 52% (the specification, Floorplan)
export CORE_WIDTH_UM = 289.440
export CORE_HEIGHT_UM = 180.900
export SCAN_FLOP = SDFHx1_ASAP7_75t_L
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros
export MACRO_CHANNEL_UM = 16
export MACRO_KEEPOUT_UM = 14
# engine 0's rate buffer on the north edge (two engines only)
export RATE_BUFFER_NORTH ?= 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
# the input side: no region for the input formatter or the output chain (INPUT_FORMATTER_REGION none, whole
# or logic; OUTPUT_CHAIN_REGION 0 or 1). run r14 tried the regions, and each lost setup or hold at the end
export INPUT_FORMATTER_REGION ?= none
export OUTPUT_CHAIN_REGION ?= 0

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 8
export SCAN_BALANCE_PCT = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl
# each switching port meets one buffer, which later repairs keep
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_L
# test controls are held by case analysis in every mode, and the scan-enable tree starts at its port
export PORT_BUFFER_SKIP = scan_en test_mode
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export PLACE_SETUP_MARGIN = 20
# no threshold swaps in repair: with them the placed block went from 3% to 20% SLVT, against 15% at
# the first closure; by sizes and buffers alone it met the clock with 8%
export PLACE_REPAIR_ARGS ?= -skip_vt_swap
# the released block's floorplan and placement repairs ran without the flow's bars, and its layout is kept
# as signed off
export HOOK_DONT_USE ?= 0

# clock tree
# the stock repair after the tree would run on port budgets from the ideal clock, so the hook reads the
# constraints again once the tree stands and repairs there
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) -root_buf $(CTS_BUF_LIST) -sink_clustering_enable \
  -repair_clock_nets $(CTS_TOOL_ARGS)

# repairs after the tree and at global route. setup read 8 to 50 ps better after extraction than at
# global route, where the repair aims at 0 only. hold at the worst ends fell 4 to 11 ps on the way.
# setup lost 15 to 53 ps from the tree to global route (r10, r12, r24), mostly to hold buffers that global
# route puts on the colour history's longest paths, so the repair after the tree aims at 60 ps
export REPAIR_SETUP_MARGIN = 60
export REPAIR_HOLD_MARGIN = 10
export REPAIR_SKIP_VT_SWAP = 1
# a margin of 35 ps here (r08) ended global route at +18.3 ps and the final report at +24.8, against +26.7
# with none: the repair works on estimates that the incremental route then changes
export GRT_SETUP_MARGIN = 0
export GRT_HOLD_MARGIN = 15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# the two-engine derivative's own settings
ifeq ($(LEVEL),leech_dsc_8k120)
include $(FLOW_DIR)/config_8k120.mk
endif
