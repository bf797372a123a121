# Layout flow of either variant, from committed sources into its build folder

ifndef RUN_LAYOUT
include tools/tools.mk
endif

PYTHON ?= python3
VARIANT ?= lienz_scd
DESIGN ?= design.json
CONFIG ?= signoff/$(VARIANT).toml
FLOW_OUT ?= build/flow
FLOW_REV ?= HEAD
FLOW_SRC := $(FLOW_OUT)/src
FLOW_ABS = $(abspath $(FLOW_OUT))
FLOW_SOURCES := rtl tb constraints flow tools design.json designs eco

.PHONY: synth floorplan place cts route eco gds check-floorplan early picture final-picture flow-clean

LAYOUT_VARIANT ?= $(VARIANT)

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/4_scan_swap.odb
place: $(FLOW_OUT)/6_detail_place.odb $(FLOW_OUT)/6_detail_place.png
picture: $(FLOW_OUT)/6_detail_place.png
final-picture: $(FLOW_OUT)/final.png
cts: $(FLOW_OUT)/7_clock_tree.odb
route: $(FLOW_OUT)/8_route.odb
eco: $(FLOW_OUT)/9_eco.odb
gds: $(FLOW_OUT)/final.gds

# committed sources
# The flow builds a commit (FLOW_REV, HEAD by default). FLOW_REV=worktree, or a copy of the
# project without its history, takes the working files.
# The copy is refreshed by content, so a file keeps its time stamp until its text changes, and
# only the stages behind a real change run again.
$(FLOW_OUT)/src.stamp: FORCE
	@mkdir -p $(FLOW_SRC) $(FLOW_OUT)/src.next
	@rm -rf $(FLOW_OUT)/src.next/*
	@if [ "$(FLOW_REV)" = worktree ] || ! git rev-parse --verify -q $(FLOW_REV) > /dev/null; then \
	    rsync -r $(wildcard $(FLOW_SOURCES)) $(FLOW_OUT)/src.next/; \
	else \
	    paths=$$(for p in $(FLOW_SOURCES); do git cat-file -e $(FLOW_REV):$$p 2>/dev/null && echo $$p; done); \
	    git archive $(FLOW_REV) $$paths | tar -x -C $(FLOW_OUT)/src.next; \
	fi
	@rsync -rc --delete $(FLOW_OUT)/src.next/ $(FLOW_SRC)/
	@touch $@

$(FLOW_SRC)/%: $(FLOW_OUT)/src.stamp ;

# Sources in the order of the design description, else the package first and the rest by name.
RTL_LIST = if [ -f $(DESIGN) ]; then \
    $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'; \
    else ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v _pkg.sv; fi

# NAME=VALUE words of the variant's defines
RTL_DEFINES = $(PYTHON) -c 'import json; defines = json.load(open("$(DESIGN)")).get("defines") or {}; \
    print(" ".join(f"{name}={value}" for name, value in defines.items()))'

# synthesis
# The derivative's path-state array flops take the names of the sign-off command's reading of the
# RTL (flow/array_names.py); the release's netlist is taken as synthesis writes it.
ARRAY_NAMES_lienz_scd :=
ARRAY_NAMES_lienz_scd_l8 := 8
ARRAY_NAMES_lienz_scd_950 :=
ARRAY_NAMES := $(ARRAY_NAMES_$(LAYOUT_VARIANT))

# The speed grade's revision B carries spare cells, and so does every ECO on it.
SPARE_CELLS_lienz_scd_950 := 1

# layout stages
# Each stage reads the database of the one before and writes its own database and DEF.
define run_stage
	cd $(FLOW_SRC) && $(2) FLOW_OUT=$(FLOW_ABS) FLOW_VARIANT=$(LAYOUT_VARIANT) ECO_PREFIX=$(ECO_NAME) $(RUN_LAYOUT) flow/$(1).tcl \
	    > $(FLOW_ABS)/$(1).log 2>&1 \
	    || { tail -30 $(FLOW_ABS)/$(1).log; exit 1; }
endef

STAGE_COMMON := $(FLOW_SRC)/flow/settings.tcl $(FLOW_SRC)/flow/settings_$(LAYOUT_VARIANT).tcl \
    $(FLOW_SRC)/constraints/lienz_scd.sdc $(FLOW_SRC)/tools/layout.tcl

# patched sources
# An ECO, and the speed grade, build the release's RTL and testbench with the patches of
# eco/NAME (SOURCE_PATCH, in order) applied to a copy in the variant's build folder.
ECO_PATCHED := $(VARIANT_BUILD)/patched

.PHONY: eco-source

# The patched copy comes from the working files, as the testbench and the reset simulation read
# them, and keeps each file's time stamp until its text changes.
eco-source:
	@rm -rf $(ECO_PATCHED).next && mkdir -p $(ECO_PATCHED).next $(ECO_PATCHED)
	@cp -r rtl tb $(ECO_PATCHED).next/
	@for name in $(SOURCE_PATCH); do \
	    (cd $(ECO_PATCHED).next/rtl && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/$$name/rtl.patch) || exit 1; \
	    (cd $(ECO_PATCHED).next/tb && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/$$name/tb.patch) || exit 1; \
	done
	@rsync -rc --delete $(ECO_PATCHED).next/ $(ECO_PATCHED)/
	@rm -rf $(ECO_PATCHED).next

# RTL files of the design description, from the project's root
RTL_LIST_ABS = $(PYTHON) -c 'import json, os; \
    print(" ".join(os.path.join("$(CURDIR)", name) for name in json.load(open("$(DESIGN)"))["files"]))'

ifeq ($(BASE_VARIANT),)

# The RTL is a set of files, so it is tracked by one hash over their content. The grade's hash
# covers its patched copy, which synthesis reads from the project's root.
ifeq ($(SOURCE_PATCH),)
$(FLOW_OUT)/rtl.sha: $(FLOW_OUT)/src.stamp
	@cd $(FLOW_SRC) && find rtl design.json designs/lienz_scd_l8.json -type f 2>/dev/null | sort | xargs sha256sum \
	    > $(FLOW_ABS)/rtl.sha.next
	@cmp -s $@.next $@ || mv $@.next $@
	@rm -f $@.next

SYNTH_RTL = $(RTL_LIST)
else
$(FLOW_OUT)/rtl.sha: $(FLOW_OUT)/src.stamp eco-source
	@(cd $(FLOW_SRC) && sha256sum $(DESIGN); cd $(CURDIR) && find $(ECO_PATCHED)/rtl -type f | sort | xargs sha256sum) \
	    > $(FLOW_ABS)/rtl.sha.next
	@cmp -s $@.next $@ || mv $@.next $@
	@rm -f $@.next

SYNTH_RTL = $(RTL_LIST_ABS)
endif

# synthesis
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/rtl.sha $(FLOW_SRC)/constraints/lienz_scd.sdc $(FLOW_SRC)/$(SYNTH_SCRIPT) \
    $(FLOW_SRC)/flow/array_names.py
	@mkdir -p $(FLOW_OUT)/synth
	cd $(FLOW_SRC) && SYNTH_DEFINES="$$($(RTL_DEFINES))" $(RUN_SYNTH) $(FLOW_ABS)/synth constraints/lienz_scd.sdc $$($(SYNTH_RTL)) \
	    > $(FLOW_ABS)/synth.log 2>&1 || { tail -30 $(FLOW_ABS)/synth.log; exit 1; }
	@if [ -n "$(ARRAY_NAMES)" ]; then \
	    $(PYTHON) $(FLOW_SRC)/flow/array_names.py --list-size $(ARRAY_NAMES) $(FLOW_OUT)/synth/synth.v $(FLOW_OUT)/synth/synth_named.v; \
	else cp $(FLOW_OUT)/synth/synth.v $(FLOW_OUT)/synth/synth_named.v; fi
	@# A netlist equal to the last one keeps its time, and the RTL hash takes that time, so that
	@# neither the stages below nor synthesis itself run again.
	@cmp -s $(FLOW_OUT)/synth/synth_named.v $@ && touch -r $@ $(FLOW_OUT)/rtl.sha || cp $(FLOW_OUT)/synth/synth_named.v $@
	@cat $(FLOW_OUT)/synth/synth_summary.txt

# layout stages
# The speed grade places its pins from the release's pin table.
PIN_TABLE_lienz_scd_950 := flow/pins_lienz_scd.txt

$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/synth.v $(FLOW_SRC)/flow/floorplan.tcl $(STAGE_COMMON) \
    $(addprefix $(FLOW_SRC)/,$(PIN_TABLE_$(LAYOUT_VARIANT)))
	$(call run_stage,floorplan)
	@grep '^Floorplan:' $(FLOW_OUT)/floorplan.log

$(FLOW_OUT)/2_taps.odb: $(FLOW_OUT)/1_floorplan.odb $(FLOW_SRC)/flow/taps.tcl $(STAGE_COMMON)
	$(call run_stage,taps)

$(FLOW_OUT)/3_power_grid.odb: $(FLOW_OUT)/2_taps.odb $(FLOW_SRC)/flow/power_grid.tcl $(STAGE_COMMON)
	$(call run_stage,power_grid)

$(FLOW_OUT)/4_scan_swap.odb: $(FLOW_OUT)/3_power_grid.odb $(FLOW_SRC)/flow/scan_swap.tcl $(STAGE_COMMON)
	$(call run_stage,scan_swap)
	@grep '^Scan swap:' $(FLOW_OUT)/scan_swap.log

$(FLOW_OUT)/5_1_place_initial.odb: $(FLOW_OUT)/4_scan_swap.odb $(FLOW_SRC)/flow/place_initial.tcl $(STAGE_COMMON)
	$(call run_stage,place_initial)

ifeq ($(SPARE_CELLS_$(LAYOUT_VARIANT)),)
$(FLOW_OUT)/5_2_scan_stitch.odb: $(FLOW_OUT)/5_1_place_initial.odb $(FLOW_SRC)/flow/scan_stitch.tcl $(STAGE_COMMON)
	$(call run_stage,scan_stitch)

$(FLOW_OUT)/5_3_global_place.odb: $(FLOW_OUT)/5_2_scan_stitch.odb $(FLOW_SRC)/flow/global_place.tcl $(STAGE_COMMON)
	$(call run_stage,global_place)

$(FLOW_OUT)/6_detail_place.odb: $(FLOW_OUT)/5_3_global_place.odb $(FLOW_SRC)/flow/detail_place.tcl $(STAGE_COMMON)
	$(call run_stage,detail_place)
	@grep "^Flow checks:" $(FLOW_OUT)/detail_place.log
	@cat $(FLOW_OUT)/6_detail_place.wns.rpt $(FLOW_OUT)/6_detail_place.tns.rpt $(FLOW_OUT)/6_detail_place.area.rpt
else
# With spare cells the chains are stitched after the spares are made, so that every spare flop is
# in a chain of its clock.
$(FLOW_OUT)/5_2_global_place.odb: $(FLOW_OUT)/5_1_place_initial.odb $(FLOW_SRC)/flow/global_place.tcl $(STAGE_COMMON)
	$(call run_stage,global_place,STAGE_INPUT=5_1_place_initial STAGE_OUTPUT=5_2_global_place)

$(FLOW_OUT)/5_3_spare_cells.odb: $(FLOW_OUT)/5_2_global_place.odb $(FLOW_SRC)/flow/spare_cells.tcl $(STAGE_COMMON)
	$(call run_stage,spare_cells)
	@grep '^Spare cells:' $(FLOW_OUT)/spare_cells.log

$(FLOW_OUT)/5_4_scan_stitch.odb: $(FLOW_OUT)/5_3_spare_cells.odb $(FLOW_SRC)/flow/scan_stitch.tcl $(STAGE_COMMON)
	$(call run_stage,scan_stitch,STAGE_INPUT=5_3_spare_cells STAGE_OUTPUT=5_4_scan_stitch)

$(FLOW_OUT)/6_detail_place.odb: $(FLOW_OUT)/5_4_scan_stitch.odb $(FLOW_SRC)/flow/detail_place.tcl $(STAGE_COMMON)
	$(call run_stage,detail_place,STAGE_INPUT=5_4_scan_stitch)
	@grep "^Flow checks:" $(FLOW_OUT)/detail_place.log
	@cat $(FLOW_OUT)/6_detail_place.wns.rpt $(FLOW_OUT)/6_detail_place.tns.rpt $(FLOW_OUT)/6_detail_place.area.rpt
endif

$(FLOW_OUT)/7_clock_tree.odb: $(FLOW_OUT)/6_detail_place.odb $(FLOW_SRC)/flow/clock_tree.tcl $(STAGE_COMMON)
	$(call run_stage,clock_tree)
	@cat $(FLOW_OUT)/7_clock_tree.wns.rpt $(FLOW_OUT)/7_clock_tree.tns.rpt

$(FLOW_OUT)/8_route.odb: $(FLOW_OUT)/7_clock_tree.odb $(FLOW_SRC)/flow/route.tcl $(STAGE_COMMON)
	$(call run_stage,route)
	@cat $(FLOW_OUT)/8_route.wns.rpt $(FLOW_OUT)/8_route.tns.rpt

$(FLOW_OUT)/9_eco.odb: $(FLOW_OUT)/8_route.odb $(FLOW_SRC)/flow/eco.tcl $(STAGE_COMMON)
	$(call run_stage,eco)
	@grep '^ECO' $(FLOW_OUT)/eco.log

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v: $(FLOW_OUT)/9_eco.odb ;

else

# functional ECO of a frozen release
# The ECO starts from the release's final database, which the release's own rules build, and its
# synthesis reads the patched copy of the release's RTL.
BASE_FLOW_OUT := $(BUILD_$(BASE_VARIANT))/flow
ECO_START := final.odb final.def final.v 1_floorplan.odb floorplan.json scan_chains.txt
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_128x64.lib fakeregfile_128x64.lib)

$(FLOW_OUT)/rtl.sha: $(FLOW_OUT)/src.stamp eco-source
	@(cd $(FLOW_SRC) && sha256sum $(DESIGN); cd $(CURDIR) && find $(ECO_PATCHED)/rtl -type f | sort | xargs sha256sum) \
	    > $(FLOW_ABS)/rtl.sha.next
	@cmp -s $@.next $@ || mv $@.next $@
	@rm -f $@.next

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/rtl.sha $(FLOW_SRC)/constraints/lienz_scd.sdc $(FLOW_SRC)/$(SYNTH_SCRIPT) \
    $(FLOW_SRC)/flow/array_names.py
	@mkdir -p $(FLOW_OUT)/synth
	cd $(FLOW_SRC) && SYNTH_DEFINES="$$($(RTL_DEFINES))" $(RUN_SYNTH) $(FLOW_ABS)/synth constraints/lienz_scd.sdc $$($(RTL_LIST_ABS)) \
	    > $(FLOW_ABS)/synth.log 2>&1 || { tail -30 $(FLOW_ABS)/synth.log; exit 1; }
	@if [ -n "$(ARRAY_NAMES)" ]; then \
	    $(PYTHON) $(FLOW_SRC)/flow/array_names.py --list-size $(ARRAY_NAMES) $(FLOW_OUT)/synth/synth.v $(FLOW_OUT)/synth/synth_named.v; \
	else cp $(FLOW_OUT)/synth/synth.v $(FLOW_OUT)/synth/synth_named.v; fi
	@# A netlist equal to the last one keeps its time, and the RTL hash takes that time, so that
	@# neither the stages below nor synthesis itself run again.
	@cmp -s $(FLOW_OUT)/synth/synth_named.v $@ && touch -r $@ $(FLOW_OUT)/rtl.sha || cp $(FLOW_OUT)/synth/synth_named.v $@
	@cat $(FLOW_OUT)/synth/synth_summary.txt

# the release's database, copied in by content
$(FLOW_OUT)/start.stamp: FORCE
	@$(MAKE) --no-print-directory VARIANT=$(BASE_VARIANT) gds
	@mkdir -p $(FLOW_OUT)
	@for file in $(ECO_START); do \
	    copy=$(FLOW_OUT)/$$(echo $$file | sed 's/^final/start/'); \
	    cmp -s $(BASE_FLOW_OUT)/$$file $$copy || cp $(BASE_FLOW_OUT)/$$file $$copy; \
	done
	@touch $@

$(addprefix $(FLOW_OUT)/,$(subst final,start,$(ECO_START))): $(FLOW_OUT)/start.stamp ;

ifneq ($(METAL_ECO),)
# a metal-only ECO on spare cells: flow/metal_eco.mk
include flow/metal_eco.mk
else

# the patch, then its placement and routing on the released database
$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v &: $(FLOW_OUT)/start.odb $(FLOW_OUT)/start.v \
    $(FLOW_OUT)/synth.v $(FLOW_SRC)/flow/eco_patch.py $(FLOW_SRC)/flow/functional_eco.tcl $(STAGE_COMMON)
	@mkdir -p $(FLOW_OUT)/eco
	$(PYTHON) $(FLOW_SRC)/flow/eco_patch.py --routed $(FLOW_OUT)/start.v --synth $(FLOW_OUT)/synth.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --hold scan_en=0 --inserted 'scan_out*' --prefix $(ECO_NAME) \
	    --patch $(FLOW_OUT)/eco/patch.txt --report $(FLOW_OUT)/eco/patch.rpt
	$(call run_stage,functional_eco)
	@grep '^ECO' $(FLOW_OUT)/functional_eco.log | cut -c1-160
endif

eco: $(FLOW_OUT)/final.odb

endif

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def $(FLOW_SRC)/flow/gds.py
	cd $(FLOW_SRC) && $(PYTHON) flow/gds.py $(FLOW_ABS)/final.def $(FLOW_ABS)/final.gds

$(FLOW_OUT)/6_detail_place.png: $(FLOW_OUT)/6_detail_place.odb $(FLOW_SRC)/flow/picture.tcl
	cd $(FLOW_SRC) && DEF=$(FLOW_ABS)/6_detail_place.def IMAGE=$(FLOW_ABS)/6_detail_place.png \
	    $(RUN_OPENROAD) flow/picture.tcl > $(FLOW_ABS)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_ABS)/picture.log; exit 1; }

$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.def $(FLOW_SRC)/flow/picture.tcl
	cd $(FLOW_SRC) && DEF=$(FLOW_ABS)/final.def IMAGE=$(FLOW_ABS)/final.png \
	    $(RUN_OPENROAD) flow/picture.tcl > $(FLOW_ABS)/final_picture.log 2>&1 \
	    || { tail -20 $(FLOW_ABS)/final_picture.log; exit 1; }

# placement picture by unit, committed as doc/floorplan.png
FLOORPLAN_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef)

.PHONY: floorplan-picture

floorplan-picture: $(FLOW_OUT)/floorplan.png

$(FLOW_OUT)/floorplan.png: $(FLOW_OUT)/final.def scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py --def $(FLOW_OUT)/final.def $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	    --record $(FLOW_OUT)/floorplan.json --name $(VARIANT) --out $@

# a metal-only ECO's spares and rerouted nets over its layout, committed as doc/eco2.png
.PHONY: eco-picture

eco-picture: $(FLOW_OUT)/eco.png

$(FLOW_OUT)/eco.png: $(FLOW_OUT)/final.def scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py --def $(FLOW_OUT)/final.def $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	    --record $(FLOW_OUT)/floorplan.json --name $(VARIANT) --eco-nets $(FLOW_OUT)/eco/touched.txt \
	    --eco-cells $(FLOW_OUT)/eco/spares.txt --out $@

# checks
# An ECO's placement is held to the targets on its final layout.
CHECK_FLOORPLAN_STAGE := $(if $(BASE_VARIANT),final,6_detail_place)

check-floorplan: $(FLOW_OUT)/$(CHECK_FLOORPLAN_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --variant $(LAYOUT_VARIANT) --def $(FLOW_OUT)/$(CHECK_FLOORPLAN_STAGE).def \
	    --record $(FLOW_OUT)/floorplan.json --settings $(FLOW_SRC)/flow/settings.tcl \
	    --settings $(FLOW_SRC)/flow/settings_$(LAYOUT_VARIANT).tcl

early: $(FLOW_OUT)/6_detail_place.odb
	signoff run $(CONFIG) --early $(FLOW_OUT)/6_detail_place.def

flow-clean:
	rm -rf $(FLOW_OUT)

FORCE:

# netlists of the placed design
$(FLOW_OUT)/6_detail_place_noscan.v: $(FLOW_OUT)/6_detail_place.odb $(FLOW_SRC)/flow/netlist.tcl
	$(call run_stage,netlist)

# scan shift simulation of the routed netlist
# The kit's Verilog models are RVT only, so the LVT and SLVT names are made from them in the build.
SCAN_NETLIST ?= $(FLOW_OUT)/final.v
SCAN_OUT ?= $(FLOW_OUT)/scan
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-sim

scan-sim:
	@mkdir -p $(SCAN_OUT)
	@test -f $(SCAN_NETLIST) && test -f $(FLOW_OUT)/scan_chains.txt \
	    || { echo "scan-sim: FAIL, no $(SCAN_NETLIST) or $(FLOW_OUT)/scan_chains.txt"; exit 1; }
	@$(PYTHON) scripts/cell_models.py --models $(CELL_MODELS) --out $(SCAN_OUT)/cells.v
	@printf '%s\n' $(SCAN_OUT)/cells.v sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
	    $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_OUT)/files.f
	@$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --chains $(FLOW_OUT)/scan_chains.txt \
	    --out $(SCAN_OUT)/chains.txt > $(SCAN_OUT)/trace.log; trace=$$?; \
	$(call netlist_sim,$(SCAN_OUT)/files.f,scan_shift_tb,+chains=$(SCAN_OUT)/chains.txt) \
	    > $(SCAN_OUT)/sim.log 2>&1; sim=$$?; \
	grep FAIL $(SCAN_OUT)/trace.log; grep -E 'edge|SCAN' $(SCAN_OUT)/sim.log | head -20; \
	if [ $$trace -eq 0 ] && [ $$sim -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_OUT)/sim.log; then \
	    echo "scan-sim: pass, $$(grep -c ' ok$$' $(SCAN_OUT)/trace.log) chains"; \
	else echo "scan-sim: FAIL (trace exit $$trace, simulation exit $$sim, see $(SCAN_OUT))"; exit 1; fi

# clock and cell targets of the final layout
# The SDC is the flow's copy, the one the layout was built with.
TARGETS_OUT ?= $(FLOW_OUT)/targets
TARGETS_CORNERS := slow typical fast
TARGETS_SDC ?= $(FLOW_SRC)/constraints/lienz_scd.sdc

# Hold-repair cells may be at most half of release 1.2's (7,055 in the release, 7,060 in the
# derivative), and the speed grade takes the release's limit. An ECO counts its release's stages and its own patch.
HOLD_CELLS_LIMIT_lienz_scd := 3527
HOLD_CELLS_LIMIT_lienz_scd_l8 := 3530
HOLD_CELLS_LIMIT_lienz_scd_950 := 3527
HOLD_STAGES_FROM := $(if $(BASE_VARIANT),$(BASE_FLOW_OUT),$(FLOW_OUT))
HOLD_STAGES := tree=$(HOLD_STAGES_FROM)/7_clock_tree.def routing=$(HOLD_STAGES_FROM)/8_route.def \
    eco=$(HOLD_STAGES_FROM)/9_eco.def $(if $(BASE_VARIANT),functional_eco=$(FLOW_OUT)/final.def)

.PHONY: targets

targets:
	@mkdir -p $(TARGETS_OUT)
	@rm -f $(TARGETS_OUT)/*.log $(TARGETS_OUT)/targets.rpt
	@status=0; \
	$(PYTHON) scripts/hold_count.py --final $(FLOW_OUT)/final.def $(addprefix --stage ,$(HOLD_STAGES)) \
	    --limit $(HOLD_CELLS_LIMIT_$(LAYOUT_VARIANT)) > $(TARGETS_OUT)/hold_cells.log 2>&1 || status=1; \
	for stage in 1_floorplan final; do \
	    spares=$$([ $$stage = final ] && echo "$(SPARE_CELLS_$(LAYOUT_VARIANT))"); \
	    SPARE_CELLS=$$spares FLOW_VARIANT=$(LAYOUT_VARIANT) TARGETS_DB=$(FLOW_OUT)/$$stage.odb $(RUN_LAYOUT) flow/targets.tcl \
	        > $(TARGETS_OUT)/$$stage.log 2>&1 || status=1; \
	done; \
	for corner in $(TARGETS_CORNERS); do \
	    FLOW_VARIANT=$(LAYOUT_VARIANT) CORNER=$$corner FLOW_OUT=$(FLOW_OUT) TARGETS_OUT=$(TARGETS_OUT) FLOW_SDC=$(TARGETS_SDC) \
	        $(RUN_LAYOUT) flow/targets.tcl > $(TARGETS_OUT)/$$corner.log 2>&1 || status=1; \
	done; \
	grep -h '^Targets:' $(TARGETS_OUT)/1_floorplan.log $(TARGETS_OUT)/final.log \
	    $(foreach corner,$(TARGETS_CORNERS),$(TARGETS_OUT)/$(corner).log) $(TARGETS_OUT)/hold_cells.log > $(TARGETS_OUT)/targets.rpt; \
	cat $(TARGETS_OUT)/targets.rpt; grep -h 'targets:\|hold count:' $(TARGETS_OUT)/*.log; \
	lines=$$(wc -l < $(TARGETS_OUT)/targets.rpt); \
	if [ $$status -eq 0 ] && [ $$lines -eq $$((3 + 2 * $(words $(TARGETS_CORNERS)) $(if $(SPARE_CELLS_$(LAYOUT_VARIANT)),+ 1))) ]; then echo "targets: pass"; \
	else echo "targets: FAIL (see $(TARGETS_OUT))"; exit 1; fi

# full sign-off from a clean build
# Every own check runs even after a failure. The exit status is the sign-off command's when it
# fails, else 1 when an own check failed. The command runs on a line of its own, so make -n
# never starts it. Without VARIANT on the command line, every variant is signed off in turn,
# each ECO and the speed grade after the release they start from.
SIGNOFF ?= signoff
SIGNOFF_OUT ?= $(dir $(FLOW_OUT))signoff/full
SIGNOFF_CHECKS := scan-sim reset-sim check-floorplan targets views scan-enable $(if $(BASE_VARIANT),eco-paths)
SIGNOFF_LAYOUT := $(if $(BASE_VARIANT),gds,route gds)
# SIGNOFF_ARGS=--record renews the variant's rows of runs/signoff.csv in the same run.
SIGNOFF_ARGS ?=

.PHONY: signoff

ifeq ($(filter command line environment,$(origin VARIANT)),)
signoff:
	@status=0; \
	for variant in $(VARIANTS); do \
	    echo "signoff: $$variant"; \
	    $(MAKE) --no-print-directory VARIANT=$$variant signoff || { echo "signoff: $$variant FAIL"; status=1; }; \
	done; \
	exit $$status
else
signoff:
	rm -rf $(FLOW_OUT)
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUT)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	echo $$? > $(SIGNOFF_OUT).status; tail -n 1 $(SIGNOFF_OUT).log
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAIL"; status=1; }; \
	done; \
	command_status=$$(cat $(SIGNOFF_OUT).status 2>/dev/null || echo 1); \
	[ "$$command_status" -eq 0 ] || exit $$command_status; \
	exit $$status
endif

# hand-off views of the routed block
# One session writes the LEF, the netlist and the SDC, and each corner's SPEF and Liberty model of
# each mode come from a session of their own. The check reads the points of every table that it
# compares from each model, and a port session for each model times the layout's ports at those
# points with the model's constraints and parasitics. VIEWS_SRC=. takes the scripts and
# constraints from the working files instead of the flow's copy of the commit.
VIEWS_DB ?= $(FLOW_OUT)/$(if $(BASE_VARIANT),final,9_eco).odb
VIEWS_OUT ?= $(FLOW_OUT)/views
VIEWS_WORK ?= $(FLOW_ABS)/views_work
VIEWS_SRC ?= $(FLOW_SRC)
VIEWS_CORNERS := slow typical fast
VIEWS_MODELS := $(VIEWS_CORNERS) $(addprefix shift_,$(VIEWS_CORNERS))
VIEWS_INPUTS = $(VIEWS_DB) $(VIEWS_SRC)/flow/views.tcl $(VIEWS_SRC)/constraints/lienz_scd.sdc

# $(call run_views,CORNER,LOG,STEP,MODE)
define run_views
	@mkdir -p $(VIEWS_WORK)
	cd $(VIEWS_SRC) && FLOW_OUT=$(FLOW_ABS) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	    VIEWS_WORK=$(abspath $(VIEWS_WORK)) FLOW_VARIANT=$(LAYOUT_VARIANT) CORNER=$(1) VIEWS_STEP=$(3) VIEWS_MODE=$(4) \
	    $(RUN_LAYOUT) flow/views.tcl > $(abspath $(VIEWS_WORK))/$(2).log 2>&1 \
	    || { tail -30 $(abspath $(VIEWS_WORK))/$(2).log; exit 1; }
endef

.PHONY: views

views: $(VIEWS_OUT)/lienz_scd.lef $(foreach model,$(VIEWS_MODELS),$(VIEWS_OUT)/lienz_scd_$(model).lib) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lienz_scd_$(corner).spef) \
    $(foreach model,$(VIEWS_MODELS),$(VIEWS_WORK)/points_$(model).tcl $(VIEWS_WORK)/ports_$(model).txt) \
    $(FLOW_OUT)/final.gds
	$(PYTHON) scripts/check_views.py --views $(VIEWS_OUT) --rtl $(VIEWS_SRC)/rtl/lienz_scd.sv \
	    --corners $(VIEWS_CORNERS) --gds $(FLOW_OUT)/final.gds --port-timing $(VIEWS_WORK)
	@ls -l $(VIEWS_OUT) $(FLOW_OUT)/final.gds

$(VIEWS_OUT)/lienz_scd.lef $(VIEWS_OUT)/lienz_scd.v $(VIEWS_OUT)/lienz_scd.sdc $(VIEWS_OUT)/lienz_scd_shift.sdc &: \
    $(VIEWS_INPUTS)
	$(call run_views,,block)

$(VIEWS_OUT)/lienz_scd_%.lib $(VIEWS_OUT)/lienz_scd_%.spef: $(VIEWS_INPUTS)
	$(call run_views,$*,$*,model,func)

# The shorter stem makes make take this rule for the shift models.
$(VIEWS_OUT)/lienz_scd_shift_%.lib: $(VIEWS_OUT)/lienz_scd_%.spef $(VIEWS_INPUTS)
	$(call run_views,$*,shift_$*,model,shift)

$(VIEWS_WORK)/points_%.tcl: $(VIEWS_OUT)/lienz_scd_%.lib scripts/check_views.py
	@mkdir -p $(VIEWS_WORK)
	$(PYTHON) scripts/check_views.py --plan $< --out $@

$(VIEWS_WORK)/ports_%.txt: $(VIEWS_WORK)/points_%.tcl $(VIEWS_OUT)/lienz_scd_%.lib $(VIEWS_INPUTS)
	$(call run_views,$(patsubst shift_%,%,$*),ports_$*,ports,$(if $(filter shift_%,$*),shift,func))

# worst paths through survivor selection and the crossbar
# At placement with estimated wires and ideal clocks, and on the final layout with the sign-off
# command's slow extraction once a sign-off run has written it.
PATHS_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef

# scan_en in shift: worst setup at SS and worst hold at FF on the final layout, with the sign-off
# command's extraction of each corner, one corner a session
SCAN_ENABLE_OUT ?= $(FLOW_OUT)/scan_enable

.PHONY: scan-enable

scan-enable:
	@mkdir -p $(SCAN_ENABLE_OUT)
	@status=0; \
	for corner in slow fast; do \
	    spef=$(abspath $(SIGNOFF_OUT))/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    (cd $(FLOW_SRC) && FLOW_OUT=$(FLOW_ABS) CORNER=$$corner SCAN_ENABLE_SPEF=$$spef \
	        SCAN_ENABLE_REPORT=$(abspath $(SCAN_ENABLE_OUT))/$$corner.rpt $(RUN_LAYOUT) flow/scan_enable.tcl \
	        > $(abspath $(SCAN_ENABLE_OUT))/$$corner.log 2>&1) || status=1; \
	    grep -h '^scan-enable' $(abspath $(SCAN_ENABLE_OUT))/$$corner.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan-enable: pass"; else echo "scan-enable: FAIL (see $(SCAN_ENABLE_OUT))"; exit 1; fi

# an ECO's worst paths through its new cells: setup at SS and hold at FF, with the sign-off
# command's extraction of each corner, one corner a session
ECO_PATHS_OUT ?= $(FLOW_OUT)/eco_paths

.PHONY: eco-paths

eco-paths: $(FLOW_SRC)/flow/eco_paths.tcl
	@mkdir -p $(ECO_PATHS_OUT)
	@status=0; \
	for corner in slow fast; do \
	    spef=$(abspath $(SIGNOFF_OUT))/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    (cd $(FLOW_SRC) && FLOW_OUT=$(FLOW_ABS) CORNER=$$corner ECO_PREFIX=$(ECO_NAME) ECO_PATHS_SPEF=$$spef \
	        ECO_PATHS_REPORT=$(abspath $(ECO_PATHS_OUT))/$$corner.rpt $(RUN_LAYOUT) flow/eco_paths.tcl \
	        > $(abspath $(ECO_PATHS_OUT))/$$corner.log 2>&1) || status=1; \
	    grep -h '^eco-paths' $(abspath $(ECO_PATHS_OUT))/$$corner.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco-paths: pass"; else echo "eco-paths: FAIL (see $(ECO_PATHS_OUT))"; exit 1; fi

.PHONY: paths

paths: $(FLOW_OUT)/6_detail_place.odb
	cd $(FLOW_SRC) && FLOW_OUT=$(FLOW_ABS) FLOW_VARIANT=$(VARIANT) PATHS_DB=$(FLOW_ABS)/6_detail_place.odb \
	    PATHS_REPORT=$(FLOW_ABS)/paths_placement.rpt $(RUN_LAYOUT) flow/paths.tcl 2>&1 | grep '^Paths:'
	@test -f $(FLOW_OUT)/final.odb && test -f $(PATHS_SPEF) || { echo "paths: no final layout or $(PATHS_SPEF)"; exit 1; }
	cd $(FLOW_SRC) && FLOW_OUT=$(FLOW_ABS) FLOW_VARIANT=$(VARIANT) PATHS_DB=$(FLOW_ABS)/final.odb \
	    PATHS_SPEF=$(abspath $(PATHS_SPEF)) PATHS_REPORT=$(FLOW_ABS)/paths_final.rpt $(RUN_LAYOUT) flow/paths.tcl 2>&1 | grep '^Paths:'
