FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# the sign-off level that a call builds and checks: leech_dsc (the one-engine block, in build/) or
# leech_dsc_8k120 (the two-engine derivative, in build/leech_dsc_8k120/, on the kit update from synthesis on).
# the kit-update ECO, leech_dsc_eco, is built from the block's layout by make eco.
LEVEL ?= leech_dsc
LEVELS = leech_dsc leech_dsc_8k120
KIT_UPDATE_DIR = build/kit_update
ifeq ($(LEVEL),leech_dsc)
LEVEL_BUILD = build
LEVEL_DEFINES =
LEVEL_DONT_USE_FILE =
LEVEL_SLVT_MAX_PCT = 15
else ifeq ($(LEVEL),leech_dsc_8k120)
LEVEL_BUILD = build/leech_dsc_8k120
LEVEL_DEFINES = LEECH_DSC_ENGINES=2
LEVEL_DONT_USE_FILE = $(CURDIR)/$(KIT_UPDATE_DIR)/dont_use.txt
LEVEL_SLVT_MAX_PCT = 25
else
$(error LEVEL is leech_dsc or leech_dsc_8k120, not $(LEVEL))
endif
export LEVEL
LEVEL_FLOW = $(LEVEL_BUILD)/flow
LEVEL_FLOW_RESULTS = $(LEVEL_FLOW)/results/asap7/leech_dsc/base
SYNTH_DIR = $(LEVEL_BUILD)/synth
CHECKS_DIR = $(LEVEL_BUILD)/checks
# the layout flow of the level, in its own build folder
FLOW_MAKE = $(MAKE) -C flow LEVEL=$(LEVEL) WORK_HOME=$(abspath $(LEVEL_FLOW)) \
  SYNTH_NETLIST_FILES=$(abspath $(LEVEL_BUILD)/synth/leech_dsc.v)

include tools/tools.mk
include tests/checks.mk
include eco/kit.mk
include tests/top/top.mk
include eco/eco.mk
include tests/mutants/mutants.mk
include tests/fifo/fifo.mk
include tests/reset/reset.mk
include tests/review/review.mk
include tests/test_reset/test_reset.mk
include tests/rate/rate.mk

# cores of the sign-off command's runs; empty lets it choose
SIGNOFF_CORES ?=
SIGNOFF = signoff run signoff/$(LEVEL).toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
JOBS ?= 4
PLACED_DEF = $(LEVEL_FLOW_RESULTS)/3_place.def

SIGNOFF_ECO = signoff run signoff/leech_dsc_eco.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

.PHONY: all model bench bench-two signoff-function place layout image picture picture-routed check-floorplan early ci signoff clean

all: ci

# reference model and test cases
model:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --engines 2
	python3 model/gen_cases.py --selftest

# every run of the bench, as sign-off runs it
bench:
	$(SIGNOFF) --only lock,design,bench --out $(LEVEL_BUILD)/signoff/bench

# every run of the bench on the 8K120 derivative, as its sign-off runs them
bench-two:
	$(MAKE) bench LEVEL=leech_dsc_8k120

signoff-function: $(SYNTH_NETLIST)
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(LEVEL_BUILD)/signoff/function

# layout through global and detailed placement
# the flow keeps its own copy of the netlist, which is renewed when the netlist's content changes
FLOW_RESULTS = $(LEVEL_FLOW_RESULTS)
NETLIST_STAMP = $(FLOW_RESULTS)/synth_netlist.sha256

place: synth
	@sum=$$(sha256sum $(SYNTH_NETLIST) | cut -d' ' -f1); \
	  if [ "$$(cat $(NETLIST_STAMP) 2>/dev/null)" != "$$sum" ]; then \
	    echo "netlist changed: the layout starts again from synthesis"; rm -f $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  fi
	$(FLOW_MAKE) place NUM_CORES=$(JOBS)
	sha256sum $(SYNTH_NETLIST) | cut -d' ' -f1 > $(NETLIST_STAMP)

image: place
	$(FLOW_MAKE) image

# clock tree, routing, final report and GDS. a finished layout stands while the content of its inputs (the
# netlist, the flow's scripts and settings, the constraints and, for the derivative, the kit update) is the
# same, so that a later call (views, sign-off) never rewrites files that a running check reads
# the scripts that no stage sources (views, checks and reports of the finished layout) are left out
LAYOUT_AFTER_SCRIPTS = flow/views.tcl flow/final_checks.tcl flow/hold_report.tcl flow/shift_crossing.tcl flow/path_lengths.tcl
LAYOUT_INPUTS = $(SYNTH_NETLIST) \
  $(sort $(filter-out $(LAYOUT_AFTER_SCRIPTS),$(wildcard flow/*.tcl flow/*.mk flow/Makefile constraints/*.sdc))) \
  $(if $(LEVEL_DONT_USE_FILE),$(addprefix $(KIT_UPDATE_DIR)/,dont_use.txt layer_rc.tcl rcx_patterns.rules))
LAYOUT_STAMP = $(FLOW_RESULTS)/layout_inputs.sha256
layout_sum = cat $(LAYOUT_INPUTS) | sha256sum | cut -d' ' -f1

layout: synth $(LEVEL_DONT_USE_FILE)
	@if [ -f $(FLOW_RESULTS)/6_final.gds ] && [ "$$(cat $(LAYOUT_STAMP) 2>/dev/null)" = "$$($(layout_sum))" ]; then \
	  echo "layout of $(LEVEL): inputs unchanged, the finished layout stands"; \
	else \
	  rm -f $(LAYOUT_STAMP) && $(MAKE) place && $(FLOW_MAKE) finish NUM_CORES=$(JOBS) && \
	  $(layout_sum) > $(LAYOUT_STAMP); \
	fi

# hand-off views of every level: the routed block and its kit-update ECO, then the 8K120 derivative.
# LEVEL=leech_dsc_8k120, or views-8k120, writes the derivative's alone
.PHONY: views views-block views-8k120 views-level
ifeq ($(LEVEL),leech_dsc)
views: views-block
	$(MAKE) views-8k120
else
views: views-level
endif

views-block: layout
	$(MAKE) -C flow views NUM_CORES=$(JOBS)
	$(MAKE) kit-update eco
	$(MAKE) -C flow views NUM_CORES=$(JOBS) RESULTS=$(abspath build/eco/results/asap7/leech_dsc/eco) \
	  VIEWS=$(abspath build/eco/views) VIEW_LOGS=$(abspath build/eco/logs/views) \
	  VIEW_RCX_RULES=$(abspath build/kit_update/rcx_patterns.rules)

views-8k120:
	$(MAKE) views-level LEVEL=leech_dsc_8k120

# the views of a level from its own flow folder, with the kit update's extraction rules where the level has
# them. a layout whose stamp matches is used as it is, because the layout target would first synthesize again
# wherever a source is newer than the netlist, as after every checkout
VIEW_LEVEL_LOGS = $(abspath $(LEVEL_FLOW)/logs/views)
views-level:
	@if [ -f $(FLOW_RESULTS)/6_final.gds ] && [ "$$(cat $(LAYOUT_STAMP) 2>/dev/null)" = "$$($(layout_sum))" ]; then \
	  echo "views of $(LEVEL): the finished layout stands"; \
	else \
	  $(MAKE) layout; \
	fi
	$(FLOW_MAKE) views NUM_CORES=$(JOBS) VIEW_LOGS=$(VIEW_LEVEL_LOGS) VIEW_SDC=$(VIEW_LEVEL_LOGS)/views_func.sdc \
	  $(if $(LEVEL_DONT_USE_FILE),VIEW_RCX_RULES=$(abspath $(KIT_UPDATE_DIR)/rcx_patterns.rules))

check-floorplan: place
	$(FLOW_MAKE) check
	sh tests/floorplan/run_bad_input.sh

# the placement picture, from the placed DEF
picture: place
	python3 flow/image.py $(PLACED_DEF) doc/images/placement.png 800

# the routed block's picture
FINAL_DEF ?= $(LEVEL_FLOW_RESULTS)/6_final.def
picture-routed: layout
	python3 flow/image.py $(FINAL_DEF) doc/images/routed.png 800

# the level's floorplan picture: macros named, cells coloured by unit, pins, no power mesh or wires
.PHONY: picture-floorplan
picture-floorplan: layout
	python3 flow/floorplan_image.py $(FINAL_DEF) doc/images/floorplan$(if $(filter leech_dsc_8k120,$(LEVEL)),_8k120).png 1600

# the README's picture: both levels' floorplan pictures at one scale, legends cropped
.PHONY: picture-readme
picture-readme:
	python3 scripts/readme_picture.py doc/images/readme_floorplans.png 800 \
	  doc/images/floorplan.png 293.76x185.22 "leech_dsc, run r24 (71ba6a2)" \
	  doc/images/floorplan_8k120.png 370.656x233.28 "leech_dsc_8k120, run r24 (71ba6a2)"

early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out $(LEVEL_BUILD)/signoff/early

# the early check on the synthesized netlist, for a level that CI does not place (no taps are judged)
.PHONY: early-synth early-eco early-8k120 signoff-function-8k120
early-synth: synth
	$(SIGNOFF) --early $(SYNTH_NETLIST) --out $(LEVEL_BUILD)/signoff/early_synth

early-8k120:
	$(MAKE) early-synth LEVEL=leech_dsc_8k120

early-eco: synth
	$(SIGNOFF_ECO) --early $(SYNTH_NETLIST) --out build/signoff/early_eco

signoff-function-8k120:
	$(MAKE) signoff-function LEVEL=leech_dsc_8k120

# what CI runs at every landing: five lanes side by side, each running its steps one after another with their
# thread counts fixed, so that results repeat and the whole stays near 15 cores. the prep lane makes the kit
# update and synthesizes the block and the derivative (4 threads each); a lane that reads a netlist or the kit
# update first waits for it (ci-wait-prep), so that no lane reads a file that another is writing. the function
# lanes run the sign-off command's function checks of the block (4 cores) and of the 8K120 derivative (5
# cores), the layout lane places the block (4 threads) and checks it, and the checks lane runs the own proofs,
# checks and the derivative's review runs (2 cores). every level gets signoff run --early: the block on its
# placed DEF, the ECO and the derivative on their synthesized netlists. a lane runs each of its steps even after
# one fails, and fails at its end. each step's output goes to build/ci/logs/, the time of each to
# build/ci/times.txt, and the free memory and disk, every 5 s, to build/ci/resources.txt; the summary ends with
# the last lines of every failed step
CI_DIR = build/ci
CI_TIMES = $(CI_DIR)/times.txt
CI_WAIT_LIMIT = 1800
CI_LANES = prep function function8k layout checks
CI_CORES_prep = 8
CI_CORES_function = 4
CI_CORES_function8k = 5
CI_CORES_layout = 4
CI_CORES_checks = 2
CI_LANE_prep = ci-prep
CI_LANE_function = ci-wait-prep signoff-function early-eco
CI_LANE_function8k = ci-wait-prep signoff-function-8k120
CI_LANE_layout = ci-wait-prep place equiv-placed early check-floorplan scan-shift scan-shift-bad early-8k120
CI_LANE_checks = xcheck xcheck-bad reset-formal reset-formal-bad fifo-formal fifo-formal-bad mutant-proofs \
  mutant-proofs-bad test-reset-bench test-reset-bench-bad review-bench review-queue review-queue-bad \
  rate-bench rate-bench-bad ci-wait-prep kit-check kit-check-bad

.PHONY: ci ci-prep ci-synth-block ci-synth-8k120 ci-wait-prep $(addprefix ci-lane-,$(CI_LANES))
ci:
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)/logs
	@start=$$(date +%s); \
	  ( while :; do echo "$$(( $$(date +%s) - start )) $$(awk '/MemAvailable/ {print int($$2 / 1024)}' /proc/meminfo) \
	    $$(df -Pm $(CI_DIR) | awk 'NR == 2 {print $$4}')"; sleep 5; done ) > $(CI_DIR)/resources.txt & monitor=$$!; \
	  $(MAKE) -j5 $(addprefix ci-lane-,$(CI_LANES)); status=$$?; \
	  kill $$monitor; \
	  echo "ci: all $$(( $$(date +%s) - start )) s" >> $(CI_TIMES); \
	  echo "CI steps (lane, step, seconds, result):"; cat $(CI_TIMES); \
	  awk 'NR == 1 || $$2 < mem {mem = $$2} NR == 1 || $$3 < disk {disk = $$3} \
	    END {print "least memory available: " mem " MB; least disk free: " disk " MB (every 5 s)"}' $(CI_DIR)/resources.txt; \
	  for log in $$(awk '$$4 == "FAILED" {print "$(CI_DIR)/logs/" $$1 "." $$2 ".log"}' $(CI_TIMES)); do \
	    echo "--- last lines of $$log"; tail -n 12 $$log; \
	  done; exit $$status

# the kit update first, then both netlists side by side
ci-prep:
	$(MAKE) kit-update
	$(MAKE) -j2 ci-synth-block ci-synth-8k120

ci-synth-block:
	$(MAKE) synth LEVEL=leech_dsc

ci-synth-8k120:
	$(MAKE) synth LEVEL=leech_dsc_8k120

# waits for the prep lane's end, and fails where it failed or did not end in time
ci-wait-prep:
	@waited=0; while [ ! -f $(CI_DIR)/lane.prep ] && [ $$waited -lt $(CI_WAIT_LIMIT) ]; do \
	  sleep 2; waited=$$(( waited + 2 )); done; \
	  if [ "$$(cat $(CI_DIR)/lane.prep 2>/dev/null)" != passed ]; then \
	    echo "ci: the prep lane failed or did not end within $(CI_WAIT_LIMIT) s"; exit 1; fi

# $(call ci_lane,LANE) runs the lane's steps, each into its own log, and writes the lane's result to
# build/ci/lane.LANE at its end
ci_lane = failed=""; for step in $(CI_LANE_$(1)); do \
	  start=$$(date +%s); log=$(CI_DIR)/logs/$(1).$$step.log; \
	  if $(MAKE) -j1 $$step SIGNOFF_CORES=$(CI_CORES_$(1)) JOBS=$(CI_CORES_$(1)) > $$log 2>&1; then result=passed; \
	  else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "$(1) $$step $$(( $$(date +%s) - start )) $$result" | tee -a $(CI_TIMES); \
	done; \
	if [ -n "$$failed" ]; then echo failed > $(CI_DIR)/lane.$(1); echo "ci lane $(1) failed:$$failed"; exit 1; fi; \
	echo passed > $(CI_DIR)/lane.$(1)

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@$(call ci_lane,$*)

# the whole sign-off of each level and the project's own checks of its layout, one level after another: the
# one-engine block, its kit-update ECO (built on the block's layout) and the 8K120 derivative. SIGNOFF_LEVELS
# limits the call to some of them; a failure of any fails, after all have run. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_LEVELS ?= leech_dsc leech_dsc_eco leech_dsc_8k120
SIGNOFF_ARGS ?=
ECO_CHECKS_DIR = build/checks_eco
ECO_FINAL = build/eco/results/6_final

# the project's checks of a routed level
LEVEL_CHECKS_leech_dsc = scan-shift-final final-checks xcheck hold-report shift-crossing shift-crossing-bad \
  equiv-final equiv-final-bad
LEVEL_CHECKS_leech_dsc_8k120 = scan-shift-final final-checks xcheck hold-report shift-crossing equiv-final \
  equiv-final-bad check-floorplan-final banned-cells banned-cells-bad review-bench review-bench-bad review-queue \
  review-queue-bad test-reset-bench test-reset-bench-bad

.PHONY: signoff signoff-leech_dsc signoff-leech_dsc_8k120 signoff-leech_dsc_eco signoff-level
signoff:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off of $$level"; $(MAKE) signoff-$$level || { echo "sign-off of $$level failed"; status=1; }; \
	done; exit $$status

signoff-leech_dsc signoff-leech_dsc_8k120:
	$(MAKE) signoff-level LEVEL=$(patsubst signoff-%,%,$@)

signoff-level: layout
	$(SIGNOFF) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) -k $(LEVEL_CHECKS_$(LEVEL)) || status=1; \
	  exit $$status

signoff-leech_dsc_eco:
	$(MAKE) layout LEVEL=leech_dsc
	$(MAKE) kit-update kit-check eco LEVEL=leech_dsc
	status=0; $(SIGNOFF_ECO) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) eco-checks eco-checks-bad LEVEL=leech_dsc || status=1; \
	  $(MAKE) scan-shift-final final-checks shift-crossing equiv-final LEVEL=leech_dsc CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    FINAL_DEF=$(ECO_FINAL).def FINAL_ODB=$(ECO_FINAL).odb || status=1; \
	  exit $$status

clean:
	rm -rf build/*
