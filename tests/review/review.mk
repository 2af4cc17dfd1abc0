# review runs of the two-engine build: the extra bench, and the rate buffer's write queue probe, which is
# bound into the RTL and so stays out of the bench
REVIEW_DIR ?= build/review
REVIEW_THREADS ?= 4
REVIEW_CASES = tests/cases/two_engines
REVIEW_TB = tests/review/leech_dsc_review_tb.sv
REVIEW_MONITOR = tests/review/write_queue_monitor.sv
REVIEW_RTL = $(sort $(wildcard rtl/*.v))
REVIEW_RUNS = review_d1 review_d2 review_d3
REVIEW_QUEUE_RUNS = review_d1 store review_d2 review_d3
REVIEW_BENCH_BIN = $(REVIEW_DIR)/bench/obj/Vleech_dsc_review_tb
REVIEW_QUEUE_BIN = $(REVIEW_DIR)/queue/obj/Vleech_dsc_review_tb

# $(call review_build,DIR,FILES) builds the extra bench with two engines into DIR/obj
review_build = mkdir -p $(1) && verilator --binary --timing -Wno-fatal -j $(REVIEW_THREADS) -DLEECH_DSC_ENGINES=2 \
  --top-module leech_dsc_review_tb -Mdir $(1)/obj $(2) tb/models/*.v > $(1)/build.log 2>&1 \
  || (tail -20 $(1)/build.log; exit 1)

.PHONY: review-bench review-bench-bad review-queue review-queue-bad

$(REVIEW_BENCH_BIN): $(REVIEW_TB) $(REVIEW_RTL)
	$(call review_build,$(REVIEW_DIR)/bench,$(REVIEW_TB) $(REVIEW_RTL))

$(REVIEW_QUEUE_BIN): $(REVIEW_TB) $(REVIEW_MONITOR) $(REVIEW_RTL)
	$(call review_build,$(REVIEW_DIR)/queue,$(REVIEW_TB) $(REVIEW_MONITOR) $(REVIEW_RTL))

review-bench: $(REVIEW_BENCH_BIN)
	python3 tests/review/make_review_bench.py --check
	sh tests/review/run_tests.sh $(REVIEW_BENCH_BIN) $(REVIEW_DIR)/bench $(REVIEW_CASES) pass $(REVIEW_RUNS)

# a stale or unpatchable bench, a wrong expected word and three RTL mutants must each be refused
review-bench-bad: $(REVIEW_BENCH_BIN)
	REVIEW_THREADS=$(REVIEW_THREADS) sh tests/review/run_bad_input.sh bench $(REVIEW_DIR)/bad $(REVIEW_DIR)/bench

review-queue: $(REVIEW_QUEUE_BIN)
	sh tests/review/run_tests.sh $(REVIEW_QUEUE_BIN) $(REVIEW_DIR)/queue $(REVIEW_CASES) pass $(REVIEW_QUEUE_RUNS)
	python3 tests/review/queue_levels.py $(foreach run,$(REVIEW_QUEUE_RUNS),$(REVIEW_DIR)/queue/$(run).log)

# a run without the probe and a write queue that drains too slowly must each be refused
review-queue-bad: $(REVIEW_BENCH_BIN)
	REVIEW_THREADS=$(REVIEW_THREADS) sh tests/review/run_bad_input.sh queue $(REVIEW_DIR)/bad_queue $(REVIEW_DIR)/bench
