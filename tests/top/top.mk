# top-level trial of a level's hand-off views: the abstract and the SS and FF models in a top with the block
# as a macro, every block pin routed to a top pin, the router's DRC, setup at SS and hold at FF against the
# port budgets. TRIAL_LEVEL names the level (leech_dsc, leech_dsc_eco or leech_dsc_8k120) and TRIAL_VIEWS
# its views folder
TRIAL_LEVEL ?= $(LEVEL)
TRIAL_VIEWS_leech_dsc = build/flow/views
TRIAL_VIEWS_leech_dsc_eco = build/eco/views
TRIAL_VIEWS_leech_dsc_8k120 = build/leech_dsc_8k120/flow/views
TRIAL_VIEWS ?= $(TRIAL_VIEWS_$(TRIAL_LEVEL))
TRIAL_DIR ?= build/top_trial/$(TRIAL_LEVEL)
TRIAL_THREADS ?= 4

# the ECO and the derivative are extracted with the kit update's scaled rules
TRIAL_RCX_leech_dsc = $(PLATFORM_DIR)/rcx_patterns.rules
TRIAL_RCX_leech_dsc_eco = $(KIT_OUT)/rcx_patterns.rules
TRIAL_RCX_leech_dsc_8k120 = $(KIT_OUT)/rcx_patterns.rules
TRIAL_RCX = $(or $(TRIAL_RCX_$(TRIAL_LEVEL)),$(error no trial level $(TRIAL_LEVEL)))

.PHONY: top-trial top-trial-bad

top-trial: $(TRIAL_RCX)
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/top/run_trial.sh $(TRIAL_LEVEL) $(TRIAL_VIEWS) $(TRIAL_DIR) $(TRIAL_RCX) \
	  '$(call pnr_script,$(TRIAL_THREADS),)'

# a model without one pin and an abstract with one pin moved into the block must each fail the trial
top-trial-bad: $(TRIAL_RCX)
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/top/run_bad_input.sh $(TRIAL_VIEWS) build/top_trial/bad $(TRIAL_LEVEL) \
	  $(TRIAL_RCX) '$(call pnr_script,$(TRIAL_THREADS),)'

# shapes of other nets inside the M5 channels that the abstract opens above the notch-edge pins, from the
# level's routed DEF. the bad inputs add a patch beside one pin's column and cut the DEF off in its nets
TRIAL_DEF_leech_dsc = build/flow/results/asap7/leech_dsc/base/6_final.def
TRIAL_DEF_leech_dsc_eco = build/eco/results/asap7/leech_dsc/eco/6_final.def
TRIAL_DEF_leech_dsc_8k120 = build/leech_dsc_8k120/flow/results/asap7/leech_dsc/base/6_final.def
TRIAL_DEF ?= $(TRIAL_DEF_$(TRIAL_LEVEL))
TRIAL_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHANNELS_DIR = build/top_trial/channels

.PHONY: top-channels top-channels-bad

top-channels:
	mkdir -p $(CHANNELS_DIR)
	python3 tests/top/channel_scan.py $(TRIAL_TECH_LEF) $(TRIAL_VIEWS)/leech_dsc.lef $(TRIAL_DEF) $(TRIAL_LEVEL) \
	  > $(CHANNELS_DIR)/$(TRIAL_LEVEL).txt; status=$$?; cat $(CHANNELS_DIR)/$(TRIAL_LEVEL).txt; exit $$status

top-channels-bad:
	sh tests/top/run_channels_bad.sh $(TRIAL_TECH_LEF) $(TRIAL_VIEWS)/leech_dsc.lef $(TRIAL_DEF) $(TRIAL_LEVEL) \
	  $(CHANNELS_DIR)/bad_$(TRIAL_LEVEL)

# the kit's DRC deck on windows round every place where the trial's top metal comes within 1 um of the block,
# with the level's GDS in place of the abstract, against the same windows of the block alone. the bad input adds
# an M5 shape 12 nm beside one top wire, which must fail it
TRIAL_GDS ?= $(TRIAL_VIEWS)/leech_dsc.gds
MERGED_DRC_DIR = build/top_trial/merged_drc

.PHONY: top-merged-drc top-merged-drc-bad

top-merged-drc:
	python3 tests/top/merged_drc.py $(PLATFORM_DIR) $(TRIAL_VIEWS)/leech_dsc.lef $(TRIAL_GDS) $(TRIAL_DIR)/top.def \
	  $(MERGED_DRC_DIR)/$(TRIAL_LEVEL)

top-merged-drc-bad:
	@mkdir -p $(MERGED_DRC_DIR); \
	  python3 tests/top/merged_drc.py $(PLATFORM_DIR) $(TRIAL_VIEWS)/leech_dsc.lef $(TRIAL_GDS) $(TRIAL_DIR)/top.def \
	  $(MERGED_DRC_DIR)/bad_$(TRIAL_LEVEL) --patch > $(MERGED_DRC_DIR)/bad_$(TRIAL_LEVEL).txt 2>&1; status=$$?; \
	  cat $(MERGED_DRC_DIR)/bad_$(TRIAL_LEVEL).txt; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL merged-drc: .*new with the top's metal: M5" $(MERGED_DRC_DIR)/bad_$(TRIAL_LEVEL).txt; \
	  then echo "top-merged-drc-bad: the patched top was refused for its M5 shape"; \
	  else echo "top-merged-drc-bad: the patched top was not refused for its M5 shape"; exit 1; fi
