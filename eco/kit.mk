KIT_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
KIT_PROJECT_DIR := $(abspath $(KIT_MK_DIR)/..)
KIT_PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_PYTHON ?= python3
KIT_OUT ?= $(KIT_PROJECT_DIR)/build/kit_update
KIT_BAD ?= $(KIT_OUT)/bad
KIT_BASE_DEF ?= $(KIT_PROJECT_DIR)/build/flow/results/asap7/leech_dsc/base/6_final.def
ECO_DEF ?= $(KIT_PROJECT_DIR)/build/eco/results/6_final.def

KIT_UPDATE = $(KIT_PYTHON) $(KIT_PROJECT_DIR)/scripts/kit_update.py --platform $(KIT_PLATFORM_DIR)
KIT_CHECK = $(KIT_PYTHON) $(KIT_PROJECT_DIR)/scripts/check_kit_update.py --platform $(KIT_PLATFORM_DIR) --setup $(KIT_OUT)
ECO_CHECKS = $(KIT_PYTHON) $(KIT_PROJECT_DIR)/scripts/eco_checks.py --base $(KIT_BASE_DEF) --dont-use $(KIT_OUT)/dont_use.txt

# a bad case passes only when the check fails on it; the log keeps the check's report
define kit_must_fail
	@if $(1) > $(KIT_BAD)/$(2).log 2>&1; then \
	  echo "FAIL $(2): the check passed on a bad input"; exit 1; \
	else \
	  echo "PASS $(2): the check fails as it must ($$(grep -m1 '^FAIL' $(KIT_BAD)/$(2).log))"; \
	fi
endef

.PHONY: kit-update kit-check kit-check-bad eco-checks eco-checks-bad

kit-update: $(KIT_OUT)/dont_use.txt

$(KIT_OUT)/dont_use.txt $(KIT_OUT)/dont_use.mk $(KIT_OUT)/layer_rc.tcl $(KIT_OUT)/rcx_patterns.rules &: \
  $(KIT_PROJECT_DIR)/eco/kit_update.toml $(KIT_PROJECT_DIR)/scripts/kit_update.py
	$(KIT_UPDATE) --out $(KIT_OUT)

kit-check:
	$(KIT_CHECK)

# mis-scaled setup: M3 at the upper layers' factor
kit-check-bad:
	@mkdir -p $(KIT_BAD)
	@printf '[[capacitance]]\nlayers = ["M1", "M2"]\nfactor = 1.08\n\n[[capacitance]]\nlayers = ["M3", "M4", "M5", "M6", "M7"]\nfactor = 1.05\n\n' > $(KIT_BAD)/misscaled.toml
	@sed -n '/^\[ban\]/,$$p' $(KIT_PROJECT_DIR)/eco/kit_update.toml >> $(KIT_BAD)/misscaled.toml
	@$(KIT_UPDATE) --config $(KIT_BAD)/misscaled.toml --out $(KIT_BAD)/misscaled > $(KIT_BAD)/misscaled.log
	@sed 1d $(KIT_OUT)/dont_use.txt > $(KIT_BAD)/dont_use_short.txt
	@sed '100s/.*/0.018 9.49676e-05 1.51331e-05/' $(KIT_OUT)/rcx_patterns.rules > $(KIT_BAD)/short_row.rules
	$(call kit_must_fail,$(KIT_CHECK) --rules $(KIT_PLATFORM_DIR)/rcx_patterns.rules,rules_unscaled)
	$(call kit_must_fail,$(KIT_CHECK) --rules $(KIT_BAD)/misscaled/rcx_patterns.rules,rules_misscaled)
	$(call kit_must_fail,$(KIT_CHECK) --rules $(KIT_BAD)/missing.rules,rules_missing)
	$(call kit_must_fail,$(KIT_CHECK) --rules $(KIT_BAD)/short_row.rules,rules_short_row)
	$(call kit_must_fail,$(KIT_CHECK) --layer-rc $(KIT_PLATFORM_DIR)/setRC.tcl,layer_rc_unscaled)
	$(call kit_must_fail,$(KIT_CHECK) --layer-rc $(KIT_BAD)/misscaled/layer_rc.tcl,layer_rc_misscaled)
	$(call kit_must_fail,$(KIT_CHECK) --dont-use $(KIT_BAD)/dont_use_short.txt,dont_use_short)

eco-checks:
	$(ECO_CHECKS) --def $(ECO_DEF)

# bad layouts made from the frozen one: the frozen layout itself still holds banned cells
eco-checks-bad:
	@mkdir -p $(KIT_BAD)
	$(ECO_CHECKS) --write-bad $(KIT_BAD)
	$(call kit_must_fail,$(ECO_CHECKS) --only banned --def $(KIT_BASE_DEF),def_frozen_banned)
	$(call kit_must_fail,$(ECO_CHECKS) --only macros --def $(KIT_BAD)/macro_moved.def,def_macro_moved)
	$(call kit_must_fail,$(ECO_CHECKS) --only grid --def $(KIT_BAD)/strap_removed.def,def_strap_removed)
	$(call kit_must_fail,$(ECO_CHECKS) --only slvt --def $(KIT_BAD)/slvt_heavy.def,def_slvt_heavy)
	$(call kit_must_fail,$(ECO_CHECKS) --only slvt --def $(KIT_BAD)/truncated.def,def_truncated)
