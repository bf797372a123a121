# Lienz-SCD build. Tool-specific rules live in tools/, layout rules in flow/flow.mk.
PYTHON ?= python3
SIGNOFF ?= signoff

# variant
# The release lienz_scd (list size 7) or the list-size-8 derivative lienz_scd_l8. Everything that
# names the design, its build folder or its outline follows this one variable.
VARIANT ?= lienz_scd
VARIANTS := lienz_scd lienz_scd_l8
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT must be one of $(VARIANTS))
endif
CONFIG := signoff/$(VARIANT).toml
DESIGN_lienz_scd := design.json
DESIGN_lienz_scd_l8 := designs/lienz_scd_l8.json
DESIGN := $(DESIGN_$(VARIANT))
BUILD_lienz_scd := build
BUILD_lienz_scd_l8 := build/lienz_scd_l8
VARIANT_BUILD := $(BUILD_$(VARIANT))
CASES_lienz_scd := tests/cases
CASES_lienz_scd_l8 := tests/cases/lienz_scd_l8
CASES_ROOT := $(CASES_$(VARIANT))
LIST_SIZE_lienz_scd := 7
LIST_SIZE_lienz_scd_l8 := 8
FLOW_OUT ?= $(VARIANT_BUILD)/flow
PROOFS_OUT ?= $(VARIANT_BUILD)/proofs
RESET_SIM_OUT ?= $(VARIANT_BUILD)/resetsim

.PHONY: all test ci model-test cases cases-check roms-check bench ci-signoff ci-early ci-derivative signoff clean

all: test

-include tools/tools.mk
-include tools/sim.mk
-include tools/unit.mk
-include tools/proofs.mk
-include flow/flow.mk

# reference model and its own tests
model-test:
	$(PYTHON) model/test_model.py

# bench vectors of both variants, regenerated from the model
cases:
	$(foreach variant,$(VARIANTS),$(PYTHON) tests/gen_cases.py --list-size $(LIST_SIZE_$(variant)) --out $(CASES_$(variant)) &&) true

cases-check:
	$(foreach variant,$(VARIANTS),$(PYTHON) tests/gen_cases.py --check --list-size $(LIST_SIZE_$(variant)) --out $(CASES_$(variant)) &&) true

# the sign-off command on sources only
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(VARIANT_BUILD)/signoff/bench

# ROMs, regenerated from the model's tables
roms-check:
	$(PYTHON) scripts/gen_roms.py --check

# what CI runs on every landing
# The release gets its whole set. The derivative gets its bench, placement, floorplan check,
# equivalence and early sign-off, while its mutants and coverage run in make signoff.
ci: model-test cases-check roms-check unit ci-signoff place check-floorplan equiv ci-early reset-sim ci-derivative

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(VARIANT_BUILD)/signoff/ci

ci-early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/6_detail_place.def --out $(VARIANT_BUILD)/signoff/ci-early

ci-derivative:
	$(MAKE) --no-print-directory VARIANT=lienz_scd_l8 bench place check-floorplan equiv ci-early

clean:
	rm -rf build/*
