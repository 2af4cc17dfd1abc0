# input rate with slices of one line, in an extra bench generated from the locked one. the runs use the
# simulator from the tool include, which the top Makefile has already read
ifndef SIM_EXE
include tools/tools.mk
endif

RATE_DIR ?= build/rate
RATE_THREADS ?= 4
RATE_TB = tests/rate/leech_dsc_rate_tb.sv
RATE_RTL = $(sort $(wildcard rtl/*.v))
RATE_REASON = source pixels per 1000 cycles, below
RATE_SLOW_READY ?= 30

# the bad RTL copy: the quantizer from the fullness alone, without the output limit. it changes the coded
# words, so the scoreboard refuses it before the rate is judged. an empty edit copies rtl/ unchanged
RATE_BAD_EDIT ?= --old 'wire [2:0] level = spent ? 3'\''d7 : level_max;' --new 'wire [2:0] level = level_model;'
RATE_BAD_REASON ?= coded word mismatch

rate_plusargs_1 = +cases=tests/cases
rate_plusargs_2 = -DLEECH_DSC_ENGINES=2 +cases=tests/cases/two_engines

# $(call rate_run,RTL_FOLDER,LOG,ENGINES,pass|fail,REASON,PLUSARGS) runs the rate run once in the simulator
rate_run = mkdir -p $(dir $(2)) && { ls $(1)/*.v tb/models/*.v; echo $(RATE_TB); } > $(basename $(2)).f && \
  sh tests/rate/run_rate.sh $(2) $(4) '$(5)' \
  '$(call sim_run,$(basename $(2)).f,leech_dsc_rate_tb,1,$(rate_plusargs_$(3)) +test=rate $(6))'

.PHONY: rate-bench rate-bench-bad rate-verilator

# both engine counts on the RTL, each judged even when the other fails
rate-bench: $(RATE_TB) $(RATE_RTL)
	python3 tests/rate/make_rate_bench.py --check
	status=0; \
	  $(call rate_run,rtl,$(RATE_DIR)/one/rate.log,1,pass,,) || status=1; \
	  $(call rate_run,rtl,$(RATE_DIR)/two/rate.log,2,pass,,) || status=1; \
	  exit $$status

rate-bench-bad: $(RATE_TB) $(RATE_RTL)
	mkdir -p $(RATE_DIR)/bad

# stale bench
	sed 's/STALL_LIMIT = 30000;/STALL_LIMIT = 30001;/' tb/leech_dsc_tb.sv > $(RATE_DIR)/bad/changed_tb.sv
	if python3 tests/rate/make_rate_bench.py --check --bench $(RATE_DIR)/bad/changed_tb.sv; then \
	  echo "rate: the freshness check passed a changed locked bench"; exit 1; fi

# slow sink, on the frames of four-line slices that pass at full speed, and on the whole run
	$(call rate_run,rtl,$(RATE_DIR)/bad/four_lines_one.log,1,pass,,+rate_case=rate_four_lines)
	$(call rate_run,rtl,$(RATE_DIR)/bad/slow_four_lines_one.log,1,fail,$(RATE_REASON),+rate_case=rate_four_lines +rate_ready_percent=$(RATE_SLOW_READY))
	$(call rate_run,rtl,$(RATE_DIR)/bad/slow_one.log,1,fail,$(RATE_REASON),+rate_ready_percent=$(RATE_SLOW_READY))
	$(call rate_run,rtl,$(RATE_DIR)/bad/four_lines_two.log,2,pass,,+rate_case=rate_four_lines)
	$(call rate_run,rtl,$(RATE_DIR)/bad/slow_four_lines_two.log,2,fail,$(RATE_REASON),+rate_case=rate_four_lines +rate_ready_percent=$(RATE_SLOW_READY))
	$(call rate_run,rtl,$(RATE_DIR)/bad/slow_two.log,2,fail,$(RATE_REASON),+rate_ready_percent=$(RATE_SLOW_READY))

# edits that the RTL copy must refuse
	if python3 tests/rate/make_bad_rtl.py rtl $(RATE_DIR)/bad/rtl_absent --old 'no such text' --new x; then \
	  echo "rate: make_bad_rtl.py took a text that is not in the RTL"; exit 1; fi
	if python3 tests/rate/make_bad_rtl.py rtl $(RATE_DIR)/bad/rtl_twice --old 'endmodule' --new x; then \
	  echo "rate: make_bad_rtl.py took a text that is in the RTL more than once"; exit 1; fi

# bad rate control
	python3 tests/rate/make_bad_rtl.py rtl $(RATE_DIR)/bad/rtl $(if $(RATE_BAD_EDIT),$(RATE_BAD_EDIT),--unchanged)
	$(call rate_run,$(RATE_DIR)/bad/rtl,$(RATE_DIR)/bad/rtl_one.log,1,fail,$(RATE_BAD_REASON),)
	$(call rate_run,$(RATE_DIR)/bad/rtl,$(RATE_DIR)/bad/rtl_two.log,2,fail,$(RATE_BAD_REASON),)
	@echo "rate: every bad input was refused$(if $(RATE_BAD_EDIT),, (the bad RTL is rtl/ unchanged, since RATE_BAD_EDIT is empty))"

# both engine counts built as sign-off builds them
RATE_BIN = $(RATE_DIR)/verilator/$(1)/obj/Vleech_dsc_rate_tb
rate_verilator_build = mkdir -p $(RATE_DIR)/verilator/$(1) && \
  verilator --binary --timing -Wno-fatal -j $(RATE_THREADS) $(2) --top-module leech_dsc_rate_tb \
    -Mdir $(RATE_DIR)/verilator/$(1)/obj $(RATE_TB) $(RATE_RTL) tb/models/*.v > $(RATE_DIR)/verilator/$(1)/build.log 2>&1 \
  || (tail -20 $(RATE_DIR)/verilator/$(1)/build.log; exit 1)

$(call RATE_BIN,one): $(RATE_TB) $(RATE_RTL)
	$(call rate_verilator_build,one,)

$(call RATE_BIN,two): $(RATE_TB) $(RATE_RTL)
	$(call rate_verilator_build,two,-DLEECH_DSC_ENGINES=2)

rate-verilator: $(call RATE_BIN,one) $(call RATE_BIN,two)
	status=0; \
	  sh tests/rate/run_rate.sh $(RATE_DIR)/verilator/one/rate.log pass '' \
	    '$(call RATE_BIN,one) +test=rate +cases=tests/cases +period_ns=1.25' || status=1; \
	  sh tests/rate/run_rate.sh $(RATE_DIR)/verilator/two/rate.log pass '' \
	    '$(call RATE_BIN,two) +test=rate +cases=tests/cases/two_engines +period_ns=1.25' || status=1; \
	  exit $$status
