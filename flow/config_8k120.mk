# the two-engine derivative (level leech_dsc_8k120), built on the kit update from synthesis on. read after
# config.mk, whose settings hold where this file does not change them

# outline, frozen from the derivative's first synthesis by floorplan.tcl's formula (the specification, Two-engine
# derivative)
export CORE_WIDTH_UM = 366.336
export CORE_HEIGHT_UM = 228.960

# kit update: scaled layer capacitance for placement, the clock tree, repair and the flow's extraction. the
# update's bans and its extraction rules go on the stock flow's command line (flow/Makefile)
export KIT_UPDATE_DIR = $(PROJECT_DIR)/build/kit_update
export LAYER_PARASITICS_FILE = $(KIT_UPDATE_DIR)/layer_rc.tcl

# floorplan and placement repairs within the bars, the kit update's included
export HOOK_DONT_USE = 1

# hold repair after detailed routing, on sign-off's extraction (flow/hold_eco.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hold_eco.tcl
export SIGNOFF_HOLD_MARGIN = 10
export SIGNOFF_HOLD_SETUP_MARGIN = 20
export SIGNOFF_HOLD_DRV_MARGIN = 20

# the repair after the tree aims at 40 ps, as in the layouts that signed the derivative off: it keeps no
# margin for a kit update, which it is built on
export REPAIR_SETUP_MARGIN = 40
