# team tools
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

# slow corner libraries
# the first file sets the time unit, so LVT leads and the macro's view, which is in ns, comes last. SLVT is
# read without its flops so that every register stays LVT, and the RVT buffers only serve as the board's driver.
SS_LIBERTY = \
  $(foreach vt,LVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/fakeram_256x64.lib

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/leech_dsc.v
SYNTH_THREADS ?= 4
EQUIV_DIR = $(SYNTH_DIR)/equiv

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(RTL_FILES) $(LEVEL_DONT_USE_FILE)
	rm -rf $(EQUIV_DIR)/in/stages
	mkdir -p $(EQUIV_DIR)/in
	PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY_FILES="$(strip $(SS_LIBERTY))" \
	  SYNTH_DEFINES="$(LEVEL_DEFINES)" SYNTH_DONT_USE_FILE="$(LEVEL_DONT_USE_FILE)" \
	  $(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

.PHONY: lint
lint:
	$(SYNTH_EXE) lint --top leech_dsc $(addprefix -D ,$(LEVEL_DEFINES)) --ours tb/models/fakeram_256x64.v --ours tb/models/ICGx2_ASAP7_75t_L.v \
	  $(RTL_FILES)

# equivalence
# the checker refuses inputs in its working folder and paths through a link, so it runs in the real folder
# with its inputs one level below
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
comma := ,
yaml_list = $(subst ' ','$(comma) ',$(strip $(foreach item,$(1),'$(item)')))

# $(call equiv_job,TEMPLATE,JOB,FINDINGS,LIBERTY) fills in a job. Where the reference holds unknown values
# (reads past an end, undriven nets, full or parallel cases), the netlist may take any value there, as
# synthesis did.
equiv_job = golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(3) && echo dont_care || echo free); \
  sed -e "s|@LIBERTY@|$(call yaml_list,$(4))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
  -e "s|@GOLDEN_X@|$$golden_x|" $(1) > $(2)

.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/leech_dsc.v
	$(call equiv_job,tools/eqcheck/synth.yaml,$(EQUIV_DIR)/synth.yaml,$(EQUIV_DIR)/in/reference.findings,$(SS_LIBERTY))
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config synth.yaml

# the placed layout carries stitched scan chains, which the RTL lacks. scan_en is held low, and scan_out is
# taken off both sides, because its chain ends are not in the reference. repair may have resized flops into
# SLVT, so the placed job reads those too.
PLACED_DEF ?= $(LEVEL_FLOW_RESULTS)/3_place.def
PLACED_LIBERTY = $(SS_LIBERTY) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

.PHONY: equiv-placed
equiv-placed: $(SYNTH_NETLIST) $(PLACED_DEF)
	$(SYNTH_EXE) ref --top leech_dsc $(addprefix -D ,$(LEVEL_DEFINES)) $(addprefix --lib ,$(SS_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/reference_noscan.findings -o $(EQUIV_DIR)/in/reference_noscan.v $(RTL_FILES)
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(EQUIV_DIR)/in/placed.v \
	  $(PNR_EXE) -exit -no_init tools/placed_netlist.tcl > $(EQUIV_DIR)/placed_netlist.log 2>&1
	$(call equiv_job,tools/eqcheck/placed.yaml,$(EQUIV_DIR)/placed.yaml,$(EQUIV_DIR)/in/reference_noscan.findings,$(PLACED_LIBERTY))
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config placed.yaml

# simulation
# $(call sim_run,FILE_LIST,TOP,SEED,MORE) compiles and runs at once, in four states
SIM_THREADS ?= 2
sim_run = $(SIM_EXE) sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# $(call sim_gates,FILE_LIST,TOP,SEED,MORE) runs a netlist from unknown state, with the kit's cell models
sim_gates = $(SIM_EXE) sim --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) --seed $(3) $(4)

# place and route
# the tree builder's own bounds: skew and the slew at the clock pins (60 ps at the typical corner)
export CTS_TOOL_ARGS = -max_skew 60 -max_slew 60

# the layout flow runs the stock OpenROAD flow scripts on the router, which takes OpenROAD's commands
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))
pnr_script = $(PNR_EXE) -exit -no_init -threads $(1) $(2)

# the routed layout against the RTL, as for the placed one. the final netlist also holds the clock tree, the
# hold buffers and the resized cells, and after the kit update the swapped ones. the bad input turns one XOR2
# of the final netlist into an XNOR2, which the checker must find different.
FINAL_EQUIV_DIR ?= $(CHECKS_DIR)/equiv_final

# $(call final_equiv_job,FOLDER,NETLIST_EDIT) writes the reference, the final netlist and the job into FOLDER
final_equiv_job = rm -rf $(1) && mkdir -p $(1)/in && cp -r $(EQUIV_DIR)/in/stages $(1)/in/ && \
  $(SYNTH_EXE) ref --top leech_dsc $(addprefix -D ,$(LEVEL_DEFINES)) $(addprefix --lib ,$(SS_LIBERTY)) --remove-port scan_out \
    --findings $(1)/in/reference_noscan.findings -o $(1)/in/reference_noscan.v $(RTL_FILES) > $(1)/reference.log 2>&1 && \
  PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(FINAL_DEF) PLACED_NETLIST=$(1)/in/placed.v \
    $(PNR_EXE) -exit -no_init tools/placed_netlist.tcl > $(1)/final_netlist.log 2>&1 && \
  $(2) \
  $(call equiv_job,tools/eqcheck/placed.yaml,$(1)/placed.yaml,$(1)/in/reference_noscan.findings,$(PLACED_LIBERTY))

.PHONY: equiv-final equiv-final-bad
equiv-final: $(SYNTH_NETLIST) $(FINAL_DEF)
	$(call final_equiv_job,$(FINAL_EQUIV_DIR),)
	cd $$(realpath $(FINAL_EQUIV_DIR)) && { $(EQUIV_EXE) --config placed.yaml > run.log 2>&1; \
	  python3 $(CURDIR)/tools/equiv_verdict.py placed.json $$? equivalent; }

equiv-final-bad: $(SYNTH_NETLIST) $(FINAL_DEF)
	$(call final_equiv_job,$(FINAL_EQUIV_DIR)_bad,python3 tools/equiv_mutate.py $(FINAL_EQUIV_DIR)_bad/in/placed.v &&)
	cd $$(realpath $(FINAL_EQUIV_DIR)_bad) && { $(EQUIV_EXE) --config placed.yaml > run.log 2>&1; \
	  python3 $(CURDIR)/tools/equiv_verdict.py placed.json $$? different; }
