# Metal-only ECO on the spare cells of a frozen routed layout

METAL_ECO_SCRIPTS := $(addprefix $(FLOW_SRC)/flow/,eco_patch.py metal_eco.tcl metal_eco_route.tcl metal_eco_def.py \
    metal_eco_final.tcl metal_eco_timing.tcl)
METAL_ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# patch writer
# The patch connects spare cells of the start layout (--spares), and adds or removes no cell.
METAL_ECO_PATCH = $(PYTHON) $(FLOW_SRC)/flow/eco_patch.py --routed $(FLOW_OUT)/start.v --synth $(FLOW_OUT)/synth.v \
    $(addprefix --liberty ,$(ECO_LIBERTY)) --hold scan_en=0 --inserted 'scan_out*' --prefix $(ECO_NAME) \
    --spares $(FLOW_OUT)/start.def --patch $(FLOW_OUT)/eco/patch.txt --report $(FLOW_OUT)/eco/patch.rpt

# files of a round, made anew in each
METAL_ECO_RESULTS := patched.def touched.txt spares.txt dont_touch.txt routed.def drc.rpt spliced.def drc_final.rpt \
    antenna.rpt compare.rpt repair_slow.txt repair_fast.txt repair_next.txt

# Rounds of the patch, each with the spare buffers that the timing of the round before asked for.
METAL_ECO_ROUNDS := 3

# $(call metal_eco_session,SCRIPT,LOG,ENVIRONMENT), one line of a shell loop
metal_eco_session = (cd $(FLOW_SRC) && $(3) FLOW_OUT=$(FLOW_ABS) FLOW_VARIANT=$(LAYOUT_VARIANT) ECO_PREFIX=$(ECO_NAME) \
    $(RUN_LAYOUT) flow/$(1).tcl > $(FLOW_ABS)/$(2).log 2>&1) || { tail -30 $(FLOW_ABS)/$(2).log; fail; }

# A failed round leaves no final layout behind, so that make never takes a half-made one as built.
$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v &: $(FLOW_OUT)/start.odb $(FLOW_OUT)/start.def \
    $(FLOW_OUT)/start.v $(FLOW_OUT)/synth.v $(METAL_ECO_SCRIPTS) $(STAGE_COMMON)
	@mkdir -p $(FLOW_OUT)/eco
	@rm -f $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/eco/repair*.txt \
	    $(FLOW_OUT)/eco/slack_*.txt
	$(METAL_ECO_PATCH)
	@fail() { rm -f $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v; exit 1; }; \
	round=1; \
	while :; do \
	    echo "ECO round $$round"; \
	    rm -f $(addprefix $(FLOW_OUT)/eco/,$(METAL_ECO_RESULTS)); \
	    $(call metal_eco_session,metal_eco,metal_eco); \
	    grep '^ECO' $(FLOW_OUT)/metal_eco.log; \
	    $(call metal_eco_session,metal_eco_route,metal_eco_route); \
	    grep '^ECO' $(FLOW_OUT)/metal_eco_route.log; \
	    test -f $(FLOW_OUT)/eco/drc.rpt && ! test -s $(FLOW_OUT)/eco/drc.rpt \
	        || { echo "metal eco: the router left violations, see $(FLOW_OUT)/eco/drc.rpt"; fail; }; \
	    $(PYTHON) $(FLOW_SRC)/flow/metal_eco_def.py splice --patched $(FLOW_OUT)/eco/patched.def \
	        --routed $(FLOW_OUT)/eco/routed.def --touched $(FLOW_OUT)/eco/touched.txt --out $(FLOW_OUT)/eco/spliced.def \
	        || fail; \
	    $(call metal_eco_session,metal_eco_final,metal_eco_final); \
	    grep '^ECO' $(FLOW_OUT)/metal_eco_final.log; \
	    test -f $(FLOW_OUT)/eco/drc_final.rpt && ! test -s $(FLOW_OUT)/eco/drc_final.rpt \
	        && test -f $(FLOW_OUT)/eco/antenna.rpt && ! test -s $(FLOW_OUT)/eco/antenna.rpt \
	        || { echo "metal eco: DRC or antenna violations in the final layout, see $(FLOW_OUT)/eco"; fail; }; \
	    cmp -s $(FLOW_OUT)/final.def $(FLOW_OUT)/eco/spliced.def \
	        || { echo "metal eco: the final database writes another DEF than the spliced one"; fail; }; \
	    $(PYTHON) $(FLOW_SRC)/flow/metal_eco_def.py compare --start $(FLOW_OUT)/start.def --final $(FLOW_OUT)/final.def \
	        --touched $(FLOW_OUT)/eco/touched.txt --lef $(METAL_ECO_TECH_LEF) --report $(FLOW_OUT)/eco/compare.rpt \
	        || fail; \
	    for corner in slow fast; do \
	        $(call metal_eco_session,metal_eco_timing,metal_eco_timing_$$corner,CORNER=$$corner ECO_ROUND=$$round); \
	        grep '^ECO' $(FLOW_OUT)/metal_eco_timing_$$corner.log; \
	    done; \
	    cat $(FLOW_OUT)/eco/repair_slow.txt $(FLOW_OUT)/eco/repair_fast.txt > $(FLOW_OUT)/eco/repair_next.txt || fail; \
	    if ! test -s $(FLOW_OUT)/eco/repair_next.txt; then break; fi; \
	    if [ $$round -ge $(METAL_ECO_ROUNDS) ]; then \
	        echo "metal eco: paths through the spares still fail after $$round rounds"; fail; \
	    fi; \
	    cat $(FLOW_OUT)/eco/repair_next.txt >> $(FLOW_OUT)/eco/repair.txt; \
	    round=$$((round + 1)); \
	done; \
	if test -f $(FLOW_OUT)/eco/repair.txt; then \
	    echo "ECO repair: $$(grep -c '^net ' $(FLOW_OUT)/eco/repair.txt) spare buffers inserted"; \
	else echo "ECO repair: no path through the spares failed, no spare buffer inserted"; fi

# The sign-off check of the ECO's own paths takes the spares that the stage used.
eco-paths: export ECO_SPARES = $(FLOW_ABS)/eco/spares.txt
