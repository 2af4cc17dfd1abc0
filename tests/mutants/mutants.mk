# proofs behind the equivalent mutants: kept_b[22] inverted in the slice engine, and the two survivors of the
# 8K120 derivative, entry 125 of the request queue written at the wrong tail and late_valid without its reset
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PRODUCT = $(MUTANT_PROOF_DIR)/slice_engine_product.v
MUTANT_IN_FORMAT_BAD = $(MUTANT_PROOF_DIR)/in_format_bad.v
MUTANT_REQUEST = $(MUTANT_PROOF_DIR)/rate_buffer_request.v
MUTANT_LATENCY = $(MUTANT_PROOF_DIR)/slice_engine_latency.v
MUTANT_FIRST = $(MUTANT_PROOF_DIR)/slice_engine_first.v
MUTANT_COPIES = $(MUTANT_PRODUCT) $(MUTANT_REQUEST) $(MUTANT_LATENCY) $(MUTANT_FIRST)

.PHONY: mutant-proofs mutant-proofs-bad

# one task of a proof, in its own folder with its log beside it
# A task passes only when sby returns 0: PASS for a proof, FAIL where the task expects it. An undecided, errored
# or timed-out run returns nonzero.
mutant_sby = MUTANT_PROOF_DIR=$(abspath $(MUTANT_PROOF_DIR)) \
  sby -f -d $(MUTANT_PROOF_DIR)/$(1)_$(2) tests/mutants/$(1).sby $(2) > $(MUTANT_PROOF_DIR)/$(1)_$(2).log 2>&1 \
  && grep -h 'DONE' $(MUTANT_PROOF_DIR)/$(1)_$(2).log \
  || { tail -n 20 $(MUTANT_PROOF_DIR)/$(1)_$(2).log; echo "test: $(1) $(2) did not end as expected"; exit 1; }

$(MUTANT_PRODUCT): rtl/slice_engine.v tests/mutants/make_product.py
	mkdir -p $(@D)
	python3 tests/mutants/make_product.py $< $@

$(MUTANT_REQUEST): rtl/rate_buffer.v tests/mutants/make_copy.py
	mkdir -p $(@D)
	python3 tests/mutants/make_copy.py request $< $@

$(MUTANT_LATENCY): rtl/slice_engine.v tests/mutants/make_copy.py
	mkdir -p $(@D)
	python3 tests/mutants/make_copy.py latency $< $@

$(MUTANT_FIRST): rtl/slice_engine.v tests/mutants/make_copy.py
	mkdir -p $(@D)
	python3 tests/mutants/make_copy.py first $< $@

# phase held instead of toggled
$(MUTANT_IN_FORMAT_BAD): rtl/in_format.v
	mkdir -p $(@D)
	sed 's/wire phase_next = ~phase;/wire phase_next = phase;/' $< > $@.new
	grep -q 'wire phase_next = phase;' $@.new || { echo "test: phase_next not found in $<"; exit 1; }
	mv $@.new $@

mutant-proofs: $(MUTANT_COPIES)
	@$(call mutant_sby,kept_b,gap)
	@$(call mutant_sby,in_format,one)
	@$(call mutant_sby,in_format,two)
	@$(call mutant_sby,in_format,one_cover)
	@$(call mutant_sby,in_format,two_cover)
	@$(call mutant_sby,request_queue,prove)
	@$(call mutant_sby,request_queue,cover)
	@$(call mutant_sby,latency,engine0)
	@$(call mutant_sby,latency,engine1)
	@$(call mutant_sby,latency,cover)
	@$(call mutant_sby,reset_sync,prove)
	@$(call mutant_sby,reset_sync,cover)
	@$(call mutant_sby,first_group,prove)
	@$(call mutant_sby,first_group,cover)
	@$(call mutant_sby,packer,prove)
	@$(call mutant_sby,packer,cover)

mutant-proofs-bad: $(MUTANT_COPIES) $(MUTANT_IN_FORMAT_BAD)
	@$(call mutant_sby,kept_b,no_gap)
	@$(call mutant_sby,kept_b,hold)
	@$(call mutant_sby,in_format,bad)
	@$(call mutant_sby,in_format,two_cover_bad)
	@$(call mutant_sby,request_queue,tight)
	@$(call mutant_sby,request_queue,harm)
	@$(call mutant_sby,latency,short)
	@$(call mutant_sby,reset_sync,test_mode)
	@$(call mutant_sby,first_group,no_gap)
	@$(call mutant_sby,packer,one_edge)
	@$(call mutant_sby,packer,any_first)
	@echo "test: every bad input failed its proof"
