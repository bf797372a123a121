# Lienz-SCD build. Tool-specific rules live in tools/, layout rules in flow/flow.mk.
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/lienz_scd.toml

.PHONY: all test ci model-test cases cases-check roms-check bench ci-signoff ci-early signoff clean

all: test

-include tools/tools.mk
-include tools/sim.mk
-include tools/unit.mk
-include tools/proofs.mk
-include flow/flow.mk

# reference model and its own tests
model-test:
	$(PYTHON) model/test_model.py

# bench vectors, regenerated from the model
cases:
	$(PYTHON) tests/gen_cases.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

# the sign-off command on sources only
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# ROMs, regenerated from the model's tables
roms-check:
	$(PYTHON) scripts/gen_roms.py --check

# what CI runs on every landing
ci: model-test cases-check roms-check unit ci-signoff place check-floorplan equiv ci-early reset-sim

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/6_detail_place.def --out build/signoff/ci-early

clean:
	rm -rf build/*
