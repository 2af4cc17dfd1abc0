FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tests/checks.mk
include eco/kit.mk
include eco/eco.mk
include tests/mutants/mutants.mk
include tests/fifo/fifo.mk
include tests/reset/reset.mk

SIGNOFF = signoff run signoff/leech_dsc.toml
JOBS ?= 4
BENCH_DIR = build/bench
PLACED_DEF = build/flow/results/asap7/leech_dsc/base/3_place.def

.PHONY: all model bench bench-two signoff-function place layout image picture picture-routed check-floorplan early ci signoff clean

all: ci

# reference model and test cases
model:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --engines 2
	python3 model/gen_cases.py --selftest

# every run of the bench, as sign-off runs it
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# the two-engine build on its own cases
bench-two:
	sh scripts/bench_two_engines.sh $(BENCH_DIR)/two

signoff-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# layout through global and detailed placement
# the flow keeps its own copy of the netlist, which is renewed when the netlist's content changes
FLOW_RESULTS = build/flow/results/asap7/leech_dsc/base
NETLIST_STAMP = $(FLOW_RESULTS)/synth_netlist.sha256

place: synth
	@sum=$$(sha256sum $(SYNTH_NETLIST) | cut -d' ' -f1); \
	  if [ "$$(cat $(NETLIST_STAMP) 2>/dev/null)" != "$$sum" ]; then \
	    echo "netlist changed: the layout starts again from synthesis"; rm -f $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  fi
	$(MAKE) -C flow place NUM_CORES=$(JOBS)
	sha256sum $(SYNTH_NETLIST) | cut -d' ' -f1 > $(NETLIST_STAMP)

image: place
	$(MAKE) -C flow image

# clock tree, routing, final report and GDS
layout: place
	$(MAKE) -C flow finish NUM_CORES=$(JOBS)

# hand-off views of the routed block and of its kit-update ECO
.PHONY: views
views: layout
	$(MAKE) -C flow views NUM_CORES=$(JOBS)
	$(MAKE) kit-update eco
	$(MAKE) -C flow views NUM_CORES=$(JOBS) RESULTS=$(abspath build/eco/results/asap7/leech_dsc/eco) \
	  VIEWS=$(abspath build/eco/views) VIEW_LOGS=$(abspath build/eco/logs/views) \
	  VIEW_RCX_RULES=$(abspath build/kit_update/rcx_patterns.rules)

check-floorplan: place
	$(MAKE) -C flow check
	sh tests/floorplan/run_bad_input.sh

# the README's picture, from the placed DEF
picture: place
	python3 flow/image.py $(PLACED_DEF) doc/images/placement.png 800

# the README's picture of the routed block
FINAL_DEF ?= build/flow/results/asap7/leech_dsc/base/6_final.def
picture-routed: layout
	python3 flow/image.py $(FINAL_DEF) doc/images/routed.png 800

# the README's floorplan picture: macros named, cells coloured by unit, pins, no power mesh or wires
.PHONY: picture-floorplan
picture-floorplan: layout
	python3 flow/floorplan_image.py $(FINAL_DEF) doc/images/floorplan.png 1600

early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

# what CI runs at every landing
ci: signoff-function xcheck xcheck-bad fifo-formal fifo-formal-bad mutant-proofs mutant-proofs-bad kit-update kit-check kit-check-bad place equiv-placed early check-floorplan \
  scan-shift scan-shift-bad reset-formal reset-formal-bad

# the whole sign-off of the routed block and the project's own checks of it, then the kit-update ECO built on
# that block, its sign-off and its checks; a failure of any fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_ECO = signoff run signoff/leech_dsc_eco.toml
ECO_CHECKS_DIR = build/checks_eco
ECO_FINAL = build/eco/results/6_final

signoff: layout
	$(SIGNOFF) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) scan-shift-final final-checks xcheck hold-report shift-crossing shift-crossing-bad equiv-final \
	    equiv-final-bad || status=1; \
	  $(MAKE) kit-update kit-check eco || exit 1; \
	  $(SIGNOFF_ECO) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) eco-checks eco-checks-bad || status=1; \
	  $(MAKE) scan-shift-final final-checks shift-crossing equiv-final CHECKS_DIR=$(ECO_CHECKS_DIR) FINAL_DEF=$(ECO_FINAL).def \
	    FINAL_ODB=$(ECO_FINAL).odb || status=1; \
	  exit $$status

clean:
	rm -rf build/*
