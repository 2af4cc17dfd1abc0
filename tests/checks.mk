# reset and scan checks
CHECKS_DIR ?= build/checks

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad

# four-state reset check of the RTL
XCHECK_DIR = $(CHECKS_DIR)/xcheck

xcheck:
	sh scripts/xcheck.sh rtl $(XCHECK_DIR)/rtl '$(call sim_run,$(XCHECK_DIR)/rtl/files.f,xcheck_tb,1)'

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
