# proofs that the slice engine mutant kept_b[22] inverted is equivalent
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PRODUCT = $(MUTANT_PROOF_DIR)/slice_engine_product.v
MUTANT_IN_FORMAT_BAD = $(MUTANT_PROOF_DIR)/in_format_bad.v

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

# phase held instead of toggled
$(MUTANT_IN_FORMAT_BAD): rtl/in_format.v
	mkdir -p $(@D)
	sed 's/wire phase_next = ~phase;/wire phase_next = phase;/' $< > $@.new
	grep -q 'wire phase_next = phase;' $@.new || { echo "test: phase_next not found in $<"; exit 1; }
	mv $@.new $@

mutant-proofs: $(MUTANT_PRODUCT)
	@$(call mutant_sby,kept_b,gap)
	@$(call mutant_sby,in_format,one)
	@$(call mutant_sby,in_format,two)
	@$(call mutant_sby,in_format,one_cover)
	@$(call mutant_sby,in_format,two_cover)

mutant-proofs-bad: $(MUTANT_PRODUCT) $(MUTANT_IN_FORMAT_BAD)
	@$(call mutant_sby,kept_b,no_gap)
	@$(call mutant_sby,kept_b,hold)
	@$(call mutant_sby,in_format,bad)
	@$(call mutant_sby,in_format,two_cover_bad)
	@echo "test: every bad input failed its proof"
