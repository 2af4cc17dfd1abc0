FLOW_HOME ?= /opt/orfs/flow
-include ../tools/tools.mk
.DEFAULT_GOAL := place

# the make include of the tools names the router; plain OpenROAD otherwise
OPENROAD_EXE ?= $(or $(PNR_EXE),$(shell command -v openroad))

PROJECT_DIR := $(abspath ..)
WORK_HOME ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4
LEVEL ?= leech_dsc
BASE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# the derivative adds the kit update's bans to every repair, and extracts with its scaled rules
ifeq ($(LEVEL),leech_dsc_8k120)
KIT_UPDATE_DIR = $(PROJECT_DIR)/build/kit_update
include $(KIT_UPDATE_DIR)/dont_use.mk
LEVEL_DONT_USE = $(or $(KIT_DONT_USE),$(error no bans in $(KIT_UPDATE_DIR)/dont_use.mk))
LEVEL_ORFS_ARGS = RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules SIGNOFF_RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules
endif

# the open extractor, for the derivative's figures on sign-off's extraction
EXTRACT_EXE ?= $(shell command -v openroad)

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) EXTRACT_EXE=$(EXTRACT_EXE) LEVEL=$(LEVEL) \
  DONT_USE_CELLS='$(strip $(BASE_DONT_USE) $(LEVEL_DONT_USE))' $(LEVEL_ORFS_ARGS)
RESULTS ?= $(WORK_HOME)/results/asap7/leech_dsc/base
REPORTS = $(WORK_HOME)/reports/asap7/leech_dsc/base

.PHONY: floorplan place cts route finish image check clean

# finish ends with the GDS. the stock makefile redoes every stage at each call unless the synthesis results
# are marked old, which is possible only once they exist
KEEP_SYNTH = $(foreach file,1_2_yosys.v 1_2_yosys.sdc,$(if $(wildcard $(RESULTS)/$(file)),-o $(RESULTS)/$(file)))

floorplan place cts route finish:
	$(ORFS) $(KEEP_SYNTH) $@

image: $(RESULTS)/3_place.def
	FLOW_HOME=$(FLOW_HOME) python3 image.py $(RESULTS)/3_place.def $(RESULTS)/3_place.png

check: $(RESULTS)/3_place.def
	python3 ../scripts/check_floorplan.py $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def --config config.mk \
	  $(if $(filter leech_dsc_8k120,$(LEVEL)),--config config_8k120.mk)

# hand-off views of the routed block, each timing model from a session with its own corner alone
VIEWS ?= $(WORK_HOME)/views
VIEW_LOGS ?= $(WORK_HOME)/logs/asap7/leech_dsc/base
# the models are written without the board's driving cell, which belongs to the top's timing. it names an RVT
# buffer that the sessions don't load, and a driving cell at the clock port can enter every arc of a model.
VIEW_SDC = $(WORK_HOME)/objects/asap7/leech_dsc/base/views_func.sdc
# extraction rules of the views: the kit's, unless the kit update's scaled ones are given
VIEW_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
view_session = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) VIEW_SDC=$(VIEW_SDC) \
  VIEW_RCX_RULES=$(VIEW_RCX_RULES) \
  VIEW_CORNER=$(1) $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) views.tcl \
  > $(VIEW_LOGS)/views_$(or $(1),lef).log 2>&1 || (tail -20 $(VIEW_LOGS)/views_$(or $(1),lef).log; exit 1)

.PHONY: views
views: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS) $(VIEW_LOGS) $(dir $(VIEW_SDC))
	sed '/^[[:space:]]*set_driving_cell/d' ../constraints/func.sdc > $(VIEW_SDC)
	$(call view_session,ss)
	$(call view_session,tt)
	$(call view_session,ff)
	$(call view_session,)
	cp $(RESULTS)/6_final.gds $(VIEWS)/leech_dsc.gds
	rm -f $(VIEWS)/leech_dsc.spef
	cp ../constraints/func.sdc $(VIEWS)/leech_dsc_func.sdc
	cp ../constraints/shift.sdc $(VIEWS)/leech_dsc_shift.sdc
	python3 ../scripts/check_views.py $(VIEWS)
	sh ../tests/views/run_bad_input.sh $(VIEWS)

clean:
	rm -rf $(WORK_HOME)
