# Four-state simulation of the whole block in Poppy: every reset run of the bench, whose
# assertions fail on an unknown control output once reset has acted.

RESET_SIM_OUT ?= build/resetsim
RESET_SIM_RUNS := reset_core:random:8 reset_reg:random:9 reset_both:smoke:10
SIM_MODELS := sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv
DESIGN ?= design.json
CASES_ROOT ?= tests/cases
RESET_SIM_ARGS ?=
RESET_SIM_DEPS ?=
RESET_SIM_PERIOD_NS ?= 1.176

# The release's cases stand in the bench's default folder, so only a derivative names its own.
RESET_SIM_CASES := $(if $(filter tests/cases,$(CASES_ROOT)),,+cases=$(CASES_ROOT))
RESET_SIM_DEFINES = $(PYTHON) -c 'import json; defines = json.load(open("$(DESIGN)")).get("defines") or {}; \
    print(" ".join(f"-D {name}={value}" for name, value in defines.items()))'

.PHONY: reset-sim

reset-sim: $(RESET_SIM_DEPS)
	@mkdir -p $(RESET_SIM_OUT)
	@$(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print("\n".join(d["files"] + "$(SIM_MODELS)".split() + d["bench"]["files"]))' \
	    > $(RESET_SIM_OUT)/files.f
	@status=0; for run in $(RESET_SIM_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); \
	    log=$(RESET_SIM_OUT)/$$1.log; \
	    poppy sim -f $(RESET_SIM_OUT)/files.f --top lienz_scd_tb --seed 1 $$($(RESET_SIM_DEFINES)) \
	        +test=$$1 +case=$$2 +seed=$$3 $(RESET_SIM_CASES) $(RESET_SIM_ARGS) +period_ns=$(RESET_SIM_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "reset-sim $$1: pass"; \
	    else echo "reset-sim $$1: FAIL (exit $$rc, see $$log)"; status=1; fi; \
	done; exit $$status
