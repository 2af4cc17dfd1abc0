include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# kit update: scaled wire capacitance for estimates. the platform sets RCX_RULES after this file is read, so
# the scaled extraction rules are given on make's command line.
ECO_KIT_DIR ?= $(PROJECT_DIR)/build/kit_update
export LAYER_PARASITICS_FILE = $(ECO_KIT_DIR)/layer_rc.tcl
