# one-edge core resets with test_mode high, in an extra bench generated from the locked one. the runs use the
# simulator from the tool include, which the top Makefile has already read
ifndef SIM_EXE
include tools/tools.mk
endif

TEST_RESET_DIR ?= build/test_reset
TEST_RESET_THREADS ?= 3
TEST_RESET_TB = tests/test_reset/leech_dsc_test_reset_tb.sv
TEST_RESET_RTL = $(sort $(wildcard rtl/*.v))
TEST_RESET_BIN = $(TEST_RESET_DIR)/verilator/obj/Vleech_dsc_test_reset_tb
TEST_RESET_REASON = was not taken within

.PHONY: test-reset-bench test-reset-bench-bad test-reset-verilator

# $(call test_reset_run,RTL_FOLDER,RUN_FOLDER,DEFINES,CASES,pass|fail,REASON) runs tester_reset once
test_reset_run = mkdir -p $(2) && { ls $(1)/*.v tb/models/*.v; echo $(TEST_RESET_TB); } > $(2)/files.f && \
  sh tests/test_reset/run_bench.sh $(2)/tester_reset.log $(5) '$(6)' \
  '$(call sim_run,$(2)/files.f,leech_dsc_test_reset_tb,1,$(3) +test=tester_reset +cases=$(4))'

# both engine counts on the RTL
test-reset-bench: $(TEST_RESET_TB) $(TEST_RESET_RTL)
	python3 tests/test_reset/make_test_reset_bench.py --check
	$(call test_reset_run,rtl,$(TEST_RESET_DIR)/two,-DLEECH_DSC_ENGINES=2,tests/cases/two_engines,pass,)
	$(call test_reset_run,rtl,$(TEST_RESET_DIR)/one,,tests/cases,pass,)

# a bench out of date with the locked one, and late_valid without its reset: in engine 1 at two engines, as
# sign-off drew it, and in the only engine at one
test-reset-bench-bad: $(TEST_RESET_TB) $(TEST_RESET_RTL)
	mkdir -p $(TEST_RESET_DIR)/bad
	sed 's/STALL_LIMIT = 30000;/STALL_LIMIT = 30001;/' tb/leech_dsc_tb.sv > $(TEST_RESET_DIR)/bad/changed_tb.sv
	if python3 tests/test_reset/make_test_reset_bench.py --check --bench $(TEST_RESET_DIR)/bad/changed_tb.sv; then \
	  echo "test_reset: the freshness check passed a changed locked bench"; exit 1; fi
	python3 tests/test_reset/make_mutant.py rtl $(TEST_RESET_DIR)/bad/rtl_engine1 --engine 1
	$(call test_reset_run,$(TEST_RESET_DIR)/bad/rtl_engine1,$(TEST_RESET_DIR)/bad/two,-DLEECH_DSC_ENGINES=2,tests/cases/two_engines,fail,$(TEST_RESET_REASON))
	python3 tests/test_reset/make_mutant.py rtl $(TEST_RESET_DIR)/bad/rtl_engine0 --engine 0
	$(call test_reset_run,$(TEST_RESET_DIR)/bad/rtl_engine0,$(TEST_RESET_DIR)/bad/one,,tests/cases,fail,$(TEST_RESET_REASON))
	@echo "test_reset: every bad input was refused"

# the derivative's run built as sign-off builds it
$(TEST_RESET_BIN): $(TEST_RESET_TB) $(TEST_RESET_RTL)
	mkdir -p $(TEST_RESET_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(TEST_RESET_THREADS) -DLEECH_DSC_ENGINES=2 \
	  --top-module leech_dsc_test_reset_tb -Mdir $(TEST_RESET_DIR)/verilator/obj $(TEST_RESET_TB) $(TEST_RESET_RTL) \
	  tb/models/*.v > $(TEST_RESET_DIR)/verilator/build.log 2>&1 || (tail -20 $(TEST_RESET_DIR)/verilator/build.log; exit 1)

test-reset-verilator: $(TEST_RESET_BIN)
	sh tests/review/run_tests.sh $(TEST_RESET_BIN) $(TEST_RESET_DIR)/verilator tests/cases/two_engines pass tester_reset
