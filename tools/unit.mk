# Unit benches of the list decoder, the front end and the control units, in Verilator.

UNIT_OUT ?= build/unit

.PHONY: unit

# Every bench runs even when an earlier one fails, and the target fails if any did.
unit:
	@mkdir -p $(UNIT_OUT)
	@status=0; \
	start=$$(date +%s); \
	BUILD_DIR=$(abspath $(UNIT_OUT))/core bash tests/unit/core/run.sh > $(UNIT_OUT)/core.log 2>&1 \
	    && grep -q '^PASS: ' $(UNIT_OUT)/core.log \
	    && echo "unit core: pass" || { echo "unit core: FAIL (see $(UNIT_OUT)/core.log)"; status=1; }; \
	BUILD_DIR=$(abspath $(UNIT_OUT))/front bash tests/unit/front/run.sh all 1 > $(UNIT_OUT)/front.log 2>&1 \
	    && [ "$$(grep -c '^[0-9]* passed, 0 failed$$' $(UNIT_OUT)/front.log)" -eq 3 ] \
	    && echo "unit front: pass" || { echo "unit front: FAIL (see $(UNIT_OUT)/front.log)"; status=1; }; \
	$(MAKE) --no-print-directory -C tests/unit/ctrl BUILD=$(abspath $(UNIT_OUT))/ctrl THREADS=4 > $(UNIT_OUT)/ctrl.log 2>&1 \
	    && echo "unit ctrl: pass" || { echo "unit ctrl: FAIL (see $(UNIT_OUT)/ctrl.log)"; status=1; }; \
	echo "unit benches: $$(( $$(date +%s) - start )) s"; \
	exit $$status
