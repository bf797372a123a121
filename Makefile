# Lienz-SCD build. Tool-specific rules live in tools/, layout rules in flow/flow.mk.
PYTHON ?= python3
SIGNOFF ?= signoff

# variant
# The release lienz_scd (list size 7), the list-size-8 derivative lienz_scd_l8, their ECOs, the
# 950 MHz speed grade lienz_scd_950 and its metal-only ECO 2. Everything that names the design, its build folder or its
# outline follows this one variable.
VARIANT ?= lienz_scd
RELEASES := lienz_scd lienz_scd_l8
GRADES := lienz_scd_950
# make signoff takes them in this order, each ECO and the grade after the build they start from.
VARIANTS := lienz_scd $(GRADES) lienz_scd_950_eco2 lienz_scd_l8 lienz_scd_eco1 lienz_scd_l8_eco1
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT must be one of $(VARIANTS))
endif
CONFIG := signoff/$(VARIANT).toml
DESIGN_lienz_scd := design.json
DESIGN_lienz_scd_l8 := designs/lienz_scd_l8.json
DESIGN_lienz_scd_eco1 := eco/lienz_scd_eco1.json
DESIGN_lienz_scd_l8_eco1 := eco/lienz_scd_l8_eco1.json
DESIGN_lienz_scd_950 := designs/lienz_scd_950.json
DESIGN_lienz_scd_950_eco2 := eco/lienz_scd_950_eco2.json
DESIGN := $(DESIGN_$(VARIANT))
BUILD_lienz_scd := build
BUILD_lienz_scd_l8 := build/lienz_scd_l8
BUILD_lienz_scd_eco1 := build/lienz_scd_eco1
BUILD_lienz_scd_l8_eco1 := build/lienz_scd_l8_eco1
BUILD_lienz_scd_950 := build/lienz_scd_950
BUILD_lienz_scd_950_eco2 := build/lienz_scd_950_eco2
VARIANT_BUILD := $(BUILD_$(VARIANT))
CASES_lienz_scd := tests/cases
CASES_lienz_scd_l8 := tests/cases/lienz_scd_l8
CASES_lienz_scd_eco1 := $(CASES_lienz_scd)
CASES_lienz_scd_l8_eco1 := $(CASES_lienz_scd_l8)
CASES_lienz_scd_950 := $(CASES_lienz_scd)
CASES_lienz_scd_950_eco2 := $(CASES_lienz_scd)
CASES_ROOT := $(CASES_$(VARIANT))
LIST_SIZE_lienz_scd := 7
LIST_SIZE_lienz_scd_l8 := 8
LIST_SIZE_lienz_scd_eco1 := 7
LIST_SIZE_lienz_scd_l8_eco1 := 8
LIST_SIZE_lienz_scd_950 := 7
LIST_SIZE_lienz_scd_950_eco2 := 7

# ECOs
# An ECO variant patches the routed layout of its frozen release. Its RTL and testbench are the
# release's with the patches of eco/NAME applied to a copy in its build folder.
BASE_lienz_scd_eco1 := lienz_scd
BASE_lienz_scd_l8_eco1 := lienz_scd_l8
BASE_lienz_scd_950_eco2 := lienz_scd_950
BASE_VARIANT := $(BASE_$(VARIANT))
# ECO 2 uses the spare cells of its base layout and changes metal alone.
METAL_ECO_lienz_scd_950_eco2 := 1
METAL_ECO := $(METAL_ECO_$(VARIANT))
ECO_NAME := $(if $(BASE_VARIANT),$(lastword $(subst _, ,$(VARIANT))))
LAYOUT_VARIANT := $(or $(BASE_VARIANT),$(VARIANT))

# speed grade
# The grade has ECO 1's function, so its sources are the same patched copy as the ECOs', but it
# gets a layout of its own at its own core period. Every other variant runs at 1176 ps. ECO 2
# applies its patches after ECO 1's.
SOURCE_PATCH_lienz_scd_950 := eco1
SOURCE_PATCH_lienz_scd_950_eco2 := eco1 eco2
SOURCE_PATCH := $(or $(SOURCE_PATCH_$(VARIANT)),$(ECO_NAME))
CORE_PERIOD_PS_lienz_scd_950 := 1052
CORE_PERIOD_PS_lienz_scd_950_eco2 := 1052
export CORE_PERIOD_PS := $(or $(CORE_PERIOD_PS_$(VARIANT)),1176)
RESET_SIM_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')
RESET_SIM_ARGS := $(if $(SOURCE_PATCH),+list_size=$(LIST_SIZE_$(VARIANT)))
RESET_SIM_DEPS := $(if $(SOURCE_PATCH),eco-source)
FLOW_OUT ?= $(VARIANT_BUILD)/flow
PROOFS_OUT ?= $(VARIANT_BUILD)/proofs
RESET_SIM_OUT ?= $(VARIANT_BUILD)/resetsim

.PHONY: all test ci model-test eco-patch-test hold-count-test cases cases-check roms-check bench ci-signoff ci-early ci-derivative ci-eco \
    ci-grade signoff clean

all: test

-include tools/tools.mk
-include tools/sim.mk
-include tools/unit.mk
-include tools/proofs.mk
-include flow/flow.mk

# reference model and its own tests
model-test:
	$(PYTHON) model/test_model.py

# small cases of the ECO patch script
eco-patch-test:
	$(PYTHON) tests/eco/test_eco_patch.py

# small cases of the hold-repair count of make targets
hold-count-test:
	$(PYTHON) tests/targets/test_hold_count.py

# bench vectors of both variants, regenerated from the model
cases:
	$(foreach variant,$(RELEASES),$(PYTHON) tests/gen_cases.py --list-size $(LIST_SIZE_$(variant)) --out $(CASES_$(variant)) &&) true

cases-check:
	$(foreach variant,$(RELEASES),$(PYTHON) tests/gen_cases.py --check --list-size $(LIST_SIZE_$(variant)) --out $(CASES_$(variant)) &&) true

# the sign-off command on sources only
bench: $(if $(SOURCE_PATCH),eco-source)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(VARIANT_BUILD)/signoff/bench

# ROMs, regenerated from the model's tables
roms-check:
	$(PYTHON) scripts/gen_roms.py --check

# what CI runs on every landing
# The release gets its whole set. The derivative gets its bench, placement, floorplan check,
# equivalence and early sign-off, while its mutants and coverage run in make signoff.
ci: model-test cases-check roms-check unit eco-patch-test hold-count-test ci-signoff place check-floorplan equiv ci-early reset-sim \
    ci-derivative ci-eco ci-grade

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(VARIANT_BUILD)/signoff/ci

ci-early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/6_detail_place.def --out $(VARIANT_BUILD)/signoff/ci-early

ci-derivative:
	$(MAKE) --no-print-directory VARIANT=lienz_scd_l8 bench place check-floorplan equiv ci-early

# The ECOs' patched testbenches on their patched RTL. Their layouts start from the released
# databases, which only make signoff builds, and their mutants and coverage run there too.
ci-eco:
	$(MAKE) --no-print-directory VARIANT=lienz_scd_eco1 bench
	$(MAKE) --no-print-directory VARIANT=lienz_scd_l8_eco1 bench
	$(MAKE) --no-print-directory VARIANT=lienz_scd_950_eco2 bench

# The speed grade's bench on its patched sources, and its placement at its own period with the
# floorplan check, which the pin table must pass. Its early sign-off (about two minutes), equivalence,
# mutants and coverage are left to make signoff, so that CI stays near 20 minutes.
ci-grade:
	$(MAKE) --no-print-directory VARIANT=lienz_scd_950 bench place check-floorplan

clean:
	rm -rf build/*
