FLOW_HOME ?= /opt/orfs/flow
-include ../tools/tools.mk
.DEFAULT_GOAL := place

# the make include of the tools names the router; plain OpenROAD otherwise
OPENROAD_EXE ?= $(or $(PNR_EXE),$(shell command -v openroad))

PROJECT_DIR := $(abspath ..)
WORK_HOME ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R'
RESULTS = $(WORK_HOME)/results/asap7/leech_dsc/base
REPORTS = $(WORK_HOME)/reports/asap7/leech_dsc/base

.PHONY: floorplan place cts route finish image check clean

# finish ends with the GDS
floorplan place cts route finish:
	$(ORFS) $@

image: $(RESULTS)/3_place.def
	FLOW_HOME=$(FLOW_HOME) python3 image.py $(RESULTS)/3_place.def $(RESULTS)/3_place.png

check: $(RESULTS)/3_place.def
	python3 ../scripts/check_floorplan.py $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def --config config.mk

clean:
	rm -rf $(WORK_HOME)
