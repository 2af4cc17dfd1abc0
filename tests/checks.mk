# reset and scan checks
CHECKS_DIR ?= build/checks

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad

# four-state reset check of the RTL
XCHECK_DIR = $(CHECKS_DIR)/xcheck

xcheck:
	sh scripts/xcheck.sh rtl $(XCHECK_DIR)/rtl '$(call sim_run,$(XCHECK_DIR)/rtl/files.f,xcheck_tb,1,$(addprefix -D ,$(LEVEL_DEFINES)))'

xcheck-bad:
	sh tests/xcheck/run_bad_input.sh $(XCHECK_DIR)/bad '$(call sim_run,$(XCHECK_DIR)/bad/files.f,xcheck_tb,1)'

# scan shift through the placed netlist, scan_out included
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLIST = $(SCAN_DIR)/placed.v

$(SCAN_NETLIST): $(PLACED_DEF) tests/scan/scan_netlist.tcl
	mkdir -p $(SCAN_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(PLACED_DEF) SCAN_NETLIST=$@ \
	  $(call pnr_script,2,tests/scan/scan_netlist.tcl) > $(SCAN_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/netlist.log; exit 1)

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_DIR)/shift \
	  --sim '$(call sim_gates,$(SCAN_DIR)/shift/files.f,scan_shift_tb,1)'

scan-shift-bad: $(SCAN_NETLIST)
	sh tests/scan/run_bad_input.sh $(SCAN_NETLIST) $(SCAN_DIR)/bad \
	  '$(call sim_gates,$(SCAN_DIR)/bad/files.f,scan_shift_tb,1)'

# the same shift through the routed netlist
FINAL_DEF ?= $(LEVEL_FLOW_RESULTS)/6_final.def
SCAN_FINAL_DIR = $(CHECKS_DIR)/scan_final
SCAN_FINAL_NETLIST = $(SCAN_FINAL_DIR)/final.v

$(SCAN_FINAL_NETLIST): $(FINAL_DEF) tests/scan/scan_netlist.tcl
	mkdir -p $(SCAN_FINAL_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(FINAL_DEF) SCAN_NETLIST=$@ \
	  $(call pnr_script,2,tests/scan/scan_netlist.tcl) > $(SCAN_FINAL_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(SCAN_FINAL_DIR)/netlist.log; exit 1)

.PHONY: scan-shift-final
scan-shift-final: $(SCAN_FINAL_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_FINAL_NETLIST) $(SCAN_FINAL_DIR)/shift \
	  --sim '$(call sim_gates,$(SCAN_FINAL_DIR)/shift/files.f,scan_shift_tb,1)'

# checks of the routed block beside sign-off: clock tree, clock gating, threshold mix and utilization
FINAL_ODB ?= $(LEVEL_FLOW_RESULTS)/6_final.odb
FINAL_SPEF ?= $(basename $(FINAL_ODB)).spef
FINAL_CHECKS_DIR = $(CHECKS_DIR)/final
final_checks_env = PLATFORM_DIR=$(PLATFORM_DIR) FINAL_SDC=constraints/func.sdc FINAL_SLVT_MAX_PCT=$(LEVEL_SLVT_MAX_PCT)

.PHONY: final-checks final-checks-bad

final-checks:
	mkdir -p $(FINAL_CHECKS_DIR)
	rm -f $(FINAL_CHECKS_DIR)/final_checks.rpt $(FINAL_CHECKS_DIR)/final_checks.csv
	$(final_checks_env) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) FINAL_CHECKS_DIR=$(FINAL_CHECKS_DIR) \
	  $(call pnr_script,4,flow/final_checks.tcl) > $(FINAL_CHECKS_DIR)/final_checks.log 2>&1; status=$$?; \
	  cat $(FINAL_CHECKS_DIR)/final_checks.rpt 2>/dev/null || tail -20 $(FINAL_CHECKS_DIR)/final_checks.log; \
	  exit $$status

final-checks-bad:
	$(final_checks_env) sh tests/final/run_bad_input.sh $(FINAL_ODB) $(FINAL_SPEF) $(FINAL_CHECKS_DIR)/bad \
	  '$(call pnr_script,2,tests/final/ungate.tcl)' '$(call pnr_script,4,flow/final_checks.tcl)'

# hold buffers of the routed block by class: endpoint kind, path and clock pair
HOLD_REPORT_DIR = $(CHECKS_DIR)/hold

.PHONY: hold-report
hold-report:
	mkdir -p $(HOLD_REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_REPORT_DIR=$(HOLD_REPORT_DIR) HOLD_RESULTS_DIR=$(dir $(FINAL_ODB)) \
	  $(call pnr_script,4,flow/hold_report.tcl) > $(HOLD_REPORT_DIR)/hold_report.log 2>&1 \
	  || (tail -20 $(HOLD_REPORT_DIR)/hold_report.log; exit 1)
	cat $(HOLD_REPORT_DIR)/hold_report.rpt

# chain steps between the clocks in the shift mode, through the lockup latches
SHIFT_CROSSING_DIR = $(CHECKS_DIR)/shift_crossing
shift_crossing = PLATFORM_DIR=$(PLATFORM_DIR) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) SHIFT_SDC=$(2) \
  SHIFT_CROSSING_DIR=$(1) $(call pnr_script,4,flow/shift_crossing.tcl) > $(1).log 2>&1

.PHONY: shift-crossing shift-crossing-bad
shift-crossing:
	mkdir -p $(SHIFT_CROSSING_DIR)
	$(call shift_crossing,$(SHIFT_CROSSING_DIR),constraints/shift.sdc); status=$$?; \
	  cat $(SHIFT_CROSSING_DIR)/shift_crossing.rpt 2>/dev/null || tail -20 $(SHIFT_CROSSING_DIR).log; exit $$status

# the same with the hold check cut between the whole clocks, as before the chain steps were timed
shift-crossing-bad:
	mkdir -p $(SHIFT_CROSSING_DIR)/bad
	sed -e 's/-to \$$link_data/-to [get_clocks link_clk]/' -e 's/-to \$$core_data/-to [get_clocks clk]/' \
	  constraints/shift.sdc > $(SHIFT_CROSSING_DIR)/bad/shift_clockwide.sdc
	if $(call shift_crossing,$(SHIFT_CROSSING_DIR)/bad,$(SHIFT_CROSSING_DIR)/bad/shift_clockwide.sdc); then \
	  echo "FAIL: the shift crossing check passed with the hold check cut between the clocks"; exit 1; \
	else \
	  grep -h "error\|FAIL" $(SHIFT_CROSSING_DIR)/bad/shift_crossing.rpt; echo "PASS: the check fails on the bad constraints"; \
	fi

# slack and length of the worst input, internal, output and PPS paths of the routed block at the slow
# corner, and its routed wire (a report for the run records, not a check)
PATH_REPORT_DIR = $(CHECKS_DIR)/paths

.PHONY: path-report
path-report:
	mkdir -p $(PATH_REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PATH_ODB=$(FINAL_ODB) PATH_SPEF=$(FINAL_SPEF) PATH_SDC=constraints/func.sdc \
	  PATH_REPORT=$(PATH_REPORT_DIR)/path_lengths.rpt $(call pnr_script,4,flow/path_lengths.tcl) \
	  > $(PATH_REPORT_DIR)/path_lengths.log 2>&1 || (tail -20 $(PATH_REPORT_DIR)/path_lengths.log; exit 1)
	python3 scripts/unit_nets.py $(FINAL_DEF) in_format pps_decode > $(PATH_REPORT_DIR)/unit_nets.rpt
	cat $(PATH_REPORT_DIR)/path_lengths.rpt
	head -40 $(PATH_REPORT_DIR)/unit_nets.rpt

# the derivative's routed layout against the kit update's bans and its SLVT cap, and the floorplan check on
# the routed DEF. the bad input renames one scan flop of the routed DEF to its banned SLVT twin.
KIT_CHECKS_DIR = $(CHECKS_DIR)/kit

.PHONY: banned-cells banned-cells-bad check-floorplan-final
banned-cells: $(FINAL_DEF)
	python3 scripts/eco_checks.py --only banned --only slvt --def $(FINAL_DEF) --dont-use $(KIT_UPDATE_DIR)/dont_use.txt

banned-cells-bad: $(FINAL_DEF)
	mkdir -p $(KIT_CHECKS_DIR)
	sed '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_SL /' $(FINAL_DEF) > $(KIT_CHECKS_DIR)/banned_flop.def
	@grep -q ' SDFHx1_ASAP7_75t_SL ' $(KIT_CHECKS_DIR)/banned_flop.def || \
	  { echo "FAIL banned_flop: no scan flop to rename in $(FINAL_DEF)"; exit 1; }
	@if python3 scripts/eco_checks.py --only banned --def $(KIT_CHECKS_DIR)/banned_flop.def \
	    --dont-use $(KIT_UPDATE_DIR)/dont_use.txt > $(KIT_CHECKS_DIR)/banned_flop.log 2>&1; then \
	  echo "FAIL banned_flop: the check passed on a bad input"; exit 1; \
	else \
	  echo "PASS banned_flop: the check fails as it must ($$(grep -m1 '^FAIL' $(KIT_CHECKS_DIR)/banned_flop.log))"; \
	fi

check-floorplan-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py $(FINAL_DEF) --floorplan $(dir $(FINAL_DEF))2_floorplan.def \
	  --config flow/config.mk $(if $(filter leech_dsc_8k120,$(LEVEL)),--config flow/config_8k120.mk)
