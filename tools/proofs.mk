# Sequential proofs that the surviving mutants of the mutant draw change no output.
# tests/proofs/prove.py builds each miter with Yosys and runs ABC on it. Exit 0 is proved,
# 1 a difference found, 2 undecided or an error, and only 0 passes.

PROOFS_OUT ?= build/proofs
PROOF_BUDGET ?= 1800
PROOFS := crc_column divider_overflow prefrozen_index leaf_low_limit bank_wen

.PHONY: proofs

proofs:
	@mkdir -p $(PROOFS_OUT)
	@status=0; for proof in $(PROOFS); do \
	    $(PYTHON) tests/proofs/prove.py $$proof --out $(PROOFS_OUT) --budget $(PROOF_BUDGET) \
	        || { echo "proof $$proof: not proved (exit $$?)"; status=1; }; \
	done; exit $$status
