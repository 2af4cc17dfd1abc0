# kit-update ECO of the routed block
ECO_START ?= build/flow/results/asap7/leech_dsc/base
ECO_KIT_DIR ?= $(KIT_OUT)
ECO_DIR ?= build/eco
ECO_THREADS ?= 6
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 10
ECO_EXTRACTED_HOLD_MARGIN ?= 0
ECO_SLEW_MARGIN ?= 20
ECO_CAP_MARGIN ?= 20
ECO_SLVT_MAX_PCT ?= 25
ECO_ESTIMATE_REPAIR ?= 0

ECO_RESULTS = $(ECO_DIR)/results/asap7/leech_dsc/eco
ECO_LOGS = $(ECO_DIR)/logs/asap7/leech_dsc/eco
ECO_REPORTS = $(ECO_DIR)/reports
ECO_RULES = $(ECO_KIT_DIR)/rcx_patterns.rules

# the stock flow with the variant's settings. the platform sets RCX_RULES after the design's file is read,
# so the scaled rules go on the command line.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath eco/config.mk) \
  WORK_HOME=$(abspath $(ECO_DIR)) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) RCX_RULES=$(abspath $(ECO_RULES))

eco_flow_variable = $(shell $(ECO_ORFS) -s print-$(1) | sed -n 's/^$(1): //p')

# the flow's own bars, as its make file hands them to the stock flow
FLOW_DONT_USE = $(shell sed -n 's/^BASE_DONT_USE = //p' flow/Makefile)

eco_env = SLOW_LIB_FILES="$(call eco_flow_variable,SLOW_LIB_FILES)" \
  FAST_LIB_FILES="$(call eco_flow_variable,FAST_LIB_FILES)" FILL_CELLS="$(call eco_flow_variable,FILL_CELLS)" \
  FLOW_DONT_USE='$(or $(FLOW_DONT_USE),$(error no BASE_DONT_USE in flow/Makefile))' \
  LAYER_PARASITICS_FILE=$(ECO_KIT_DIR)/layer_rc.tcl ECO_DONT_USE_FILE=$(ECO_KIT_DIR)/dont_use.txt \
  ECO_SDC=constraints/func.sdc ECO_DIR=$(ECO_DIR) ECO_SPEF= ECO_RCX_RULES= ECO_START_CELLS= ECO_TIMING_ONLY=0 \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN)

# $(call eco_run,STEP,SCRIPT,SETTINGS) runs one script in the router, and keeps its log, run time and peak memory
eco_run = echo "eco: $(1)" && mkdir -p $(ECO_LOGS) $(ECO_REPORTS) && \
  $(eco_env) ECO_LOG=$(ECO_LOGS)/$(1).log $(3) /usr/bin/time -f '%e %M' -o $(ECO_LOGS)/$(1).time \
  $(call pnr_script,$(ECO_THREADS),eco/$(2)) > $(ECO_LOGS)/$(1).log 2>&1 || (tail -20 $(ECO_LOGS)/$(1).log; exit 1)

# $(call eco_report,STEP,DATABASE,SPEF,PREFIX,SETTINGS) reports timing in both modes; the function mode
# also reports cells and leakage
eco_report = $(call eco_run,$(1),report.tcl,ECO_INPUT=$(2) ECO_SPEF=$(3) ECO_PREFIX=$(4) \
    ECO_FIGURES=$(ECO_REPORTS)/$(4).figures ECO_TIMING_REPORT=$(ECO_REPORTS)/$(4)_timing.rpt $(5)) && \
  $(call eco_run,$(1)_shift,report.tcl,ECO_INPUT=$(2) ECO_SPEF=$(3) ECO_PREFIX=$(4)_shift ECO_TIMING_ONLY=1 \
    ECO_SDC=constraints/shift.sdc ECO_FIGURES=$(ECO_REPORTS)/$(4)_shift.figures \
    ECO_TIMING_REPORT=$(ECO_REPORTS)/$(4)_shift_timing.rpt)

ECO_COMMON_INPUTS = eco/load.tcl $(ECO_KIT_DIR)/dont_use.txt $(ECO_KIT_DIR)/layer_rc.tcl

.PHONY: eco eco-before

eco: $(ECO_REPORTS)/eco_summary.txt
	@! grep -q ' FAIL$$' $<

# the frozen start under the kit's rules
eco-before: $(ECO_REPORTS)/before.figures

$(ECO_REPORTS)/before.figures: $(ECO_START)/6_final.odb $(ECO_RULES) eco/report.tcl $(ECO_COMMON_INPUTS)
	@$(call eco_report,0_before,$<,$(ECO_DIR)/start.spef,before,ECO_RCX_RULES=$(ECO_RULES))

# swap of the banned cells
$(ECO_DIR)/1_swap.odb: $(ECO_START)/6_final.odb eco/swap.tcl $(ECO_COMMON_INPUTS)
	@$(call eco_run,1_swap,swap.tcl,ECO_STEP=1_swap ECO_INPUT=$<)

# repair on estimates before the first route, where ECO_ESTIMATE_REPAIR is 1. on estimates the router's
# repair sizes cells across the block (4,173 for 64 failing ends), and the rerouted nets then lost the gain
# (+21.5 ps at estimate, +0.8 extracted), so by default the swap is routed as it is and repaired on
# extracted wires.
$(ECO_DIR)/2_repair.odb: $(ECO_DIR)/1_swap.odb eco/repair.tcl
	@$(call eco_run,2_repair,repair.tcl,ECO_STEP=2_repair ECO_INPUT=$< \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

ECO_FIRST_ROUTE_INPUT = $(ECO_DIR)/$(if $(filter 1,$(ECO_ESTIMATE_REPAIR)),2_repair,1_swap).odb

$(ECO_DIR)/3_route_fill.odb: $(ECO_FIRST_ROUTE_INPUT) eco/route.tcl
	@$(call eco_run,3_route,route.tcl,ECO_STEP=3_route ECO_INPUT=$<)

# repair on the first route, extracted with the kit's rules. hold is repaired only where it fails: a margin
# on extracted wires took 1,200 buffers for ends that met.
$(ECO_DIR)/3_route.spef: $(ECO_DIR)/3_route_fill.odb eco/report.tcl
	@$(call eco_run,3_route_real,report.tcl,ECO_INPUT=$< ECO_SPEF=$@ ECO_RCX_RULES=$(ECO_RULES) \
	  ECO_PREFIX=3_route_real ECO_TIMING_ONLY=1 ECO_FIGURES=$(ECO_REPORTS)/3_route_real.figures \
	  ECO_TIMING_REPORT=$(ECO_REPORTS)/3_route_real_timing.rpt)

$(ECO_DIR)/4_repair.odb: $(ECO_DIR)/3_route_fill.odb $(ECO_DIR)/3_route.spef eco/repair.tcl
	@$(call eco_run,4_repair,repair.tcl,ECO_STEP=4_repair ECO_INPUT=$< ECO_SPEF=$(ECO_DIR)/3_route.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_EXTRACTED_HOLD_MARGIN))

$(ECO_DIR)/5_route_fill.odb: $(ECO_DIR)/4_repair.odb eco/route.tcl
	@$(call eco_run,5_route,route.tcl,ECO_STEP=5_route ECO_INPUT=$<)

ECO_REPAIR_STEPS = $(if $(filter 1,$(ECO_ESTIMATE_REPAIR)),2_repair) 4_repair
ECO_ROUTE_STEPS = 3_route 5_route
ECO_TIMED_STEPS = 0_before 0_before_shift 1_swap $(if $(filter 1,$(ECO_ESTIMATE_REPAIR)),2_repair) 3_route \
  3_route_real 4_repair 5_route 6_report 6_gds 7_after 7_after_shift

# the variant's results, laid out as the stock flow's, and its final stages. sign-off reads the final DEF
# and GDS under their short names in the results folder.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/5_route_fill.odb
	mkdir -p $(ECO_RESULTS)
	cp $< $@
	cp $(basename $<).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(basename $<).sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO_LOGS)
	/usr/bin/time -f '%e %M' -o $(ECO_LOGS)/6_report.time $(ECO_ORFS) do-6_report \
	  > $(ECO_LOGS)/6_final_stages.log 2>&1 || (tail -20 $(ECO_LOGS)/6_final_stages.log; exit 1)
	/usr/bin/time -f '%e %M' -o $(ECO_LOGS)/6_gds.time $(ECO_ORFS) do-gds \
	  >> $(ECO_LOGS)/6_final_stages.log 2>&1 || (tail -20 $(ECO_LOGS)/6_final_stages.log; exit 1)
	for ext in odb def gds v spef sdc; do ln -sf asap7/leech_dsc/eco/6_final.$$ext $(ECO_DIR)/results/6_final.$$ext; done

$(ECO_REPORTS)/after.figures: $(ECO_RESULTS)/6_final.odb eco/report.tcl $(ECO_DIR)/1_swap.odb
	@$(call eco_report,7_after,$<,$(ECO_RESULTS)/6_final.spef,after,ECO_START_CELLS=$(ECO_DIR)/start_cells.txt)

# outline, rows, pins, power grid and macros must read exactly as in the start, and no signal wire may
# reach M8 or M9
eco_frozen_view = sed -n -e '/^DIEAREA/p' -e '/^ROW /p' -e '/^PINS/,/^END PINS/p' \
  -e '/^SPECIALNETS/,/^END SPECIALNETS/p' -e '/ fakeram_256x64 /p' $(1)

$(ECO_REPORTS)/frozen.figures: $(ECO_RESULTS)/6_final.odb $(ECO_START)/6_final.def
	@$(call eco_frozen_view,$(ECO_START)/6_final.def) > $(ECO_DIR)/frozen_start.txt
	@$(call eco_frozen_view,$(ECO_RESULTS)/6_final.def) > $(ECO_DIR)/frozen_eco.txt
	echo "frozen_differing_lines $$(diff $(ECO_DIR)/frozen_start.txt $(ECO_DIR)/frozen_eco.txt | grep -c '^[<>]')" > $@
	echo "frozen_upper_layer_wires $$(sed -n '/^NETS/,/^END NETS/p' $(ECO_RESULTS)/6_final.def \
	  | grep -cE '(ROUTED|NEW) M[89] ')" >> $@

$(ECO_REPORTS)/eco_summary.txt: $(ECO_REPORTS)/before.figures $(ECO_REPORTS)/after.figures \
  $(ECO_REPORTS)/frozen.figures eco/summary.tcl
	tclsh eco/summary.tcl $(ECO_REPORTS) $(ECO_LOGS) "$(ECO_ROUTE_STEPS)" "$(ECO_REPAIR_STEPS)" \
	  "$(ECO_TIMED_STEPS)" $(ECO_SLVT_MAX_PCT) $@
