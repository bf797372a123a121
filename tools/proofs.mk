# Sequential proofs that the surviving mutants of the mutant draw change no output.
# tests/proofs/prove.py builds each miter with Yosys and runs ABC on it. Exit 0 is proved,
# 1 a difference found, 2 undecided or an error, and only 0 passes.

DESIGN ?= design.json
PROOFS_OUT ?= build/proofs
PROOF_BUDGET ?= 1800

# Each variant's own draw leaves its own survivors, so the list is chosen by VARIANT. PROOFS on
# the command line overrides it.
PROOFS_lienz_scd ?= crc_column divider_overflow prefrozen_index leaf_low_limit bank_wen
PROOFS_lienz_scd_l8 ?= crc_column divider_overflow prefrozen_index leaf_low_limit select_load
# An ECO's draw leaves its release's survivors, in files the ECO does not change.
PROOFS_lienz_scd_eco1 ?= $(PROOFS_lienz_scd)
PROOFS_lienz_scd_l8_eco1 ?= $(PROOFS_lienz_scd_l8)
# The speed grade's RTL is ECO 1's, so its draw is that ECO's.
PROOFS_lienz_scd_950 ?= $(PROOFS_lienz_scd)
# ECO 2 changes none of the survivors' files, and its draw leaves the grade's survivors.
PROOFS_lienz_scd_950_eco2 ?= $(PROOFS_lienz_scd)
PROOFS ?= $(PROOFS_$(or $(VARIANT),lienz_scd))

.PHONY: proofs

proofs: $(if $(SOURCE_PATCH),eco-source)
	@test -n "$(strip $(PROOFS))" || { echo "proofs: no proof list for variant $(VARIANT)"; exit 1; }
	@mkdir -p $(PROOFS_OUT)
	@status=0; for proof in $(PROOFS); do \
	    $(PYTHON) tests/proofs/prove.py $$proof --design $(DESIGN) --out $(PROOFS_OUT) --budget $(PROOF_BUDGET) \
	        || { echo "proof $$proof: not proved (exit $$?)"; status=1; }; \
	done; exit $$status
