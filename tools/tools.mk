# Tool commands used by the flow and the checks. Swapping a tool means editing this file and
# the synthesis script beside it.

TOOL_THREADS := 8

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
RUN_SYNTH = gatesyn $(SYNTH_SCRIPT)

# place and route, which runs the OpenROAD scripts in flow/
# tools/layout.tcl holds the options of its own that the layout stages take (flow/settings.tcl).
RUN_LAYOUT = LAYOUT_HOOKS=tools/layout.tcl laypnr -no_init -no_splash -exit -threads $(TOOL_THREADS)

# gate-level simulation: $(call netlist_sim,FILE_LIST,TOP,PLUSARGS)
# The netlist starts from X, with the cells' specify blocks off.
netlist_sim = poppy sim -nospecify --threads $(TOOL_THREADS) --seed 1 -f $(1) --top $(2) $(3)

# pictures and other open tools
RUN_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# equivalence
# The placed netlist, scan outputs removed and scan_en held low, is proved against a reference
# written from the committed RTL with the variant's defines, with synthesis's stages as hints. eqcheck refuses paths through
# a link and inputs in its own folder, so it runs in the real build folder with inputs one below.
FLOW_OUT ?= build/flow
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv

equiv: $(FLOW_OUT)/6_detail_place_noscan.v
	$(eval EQUIV_DIR := $(realpath $(FLOW_OUT))/equiv)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cd $(FLOW_SRC) && gatesyn ref --top lienz_scd --remove-port scan_out \
	    $(addprefix --lib ,$(EQUIV_LIBS)) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings \
	    $$(for define in $$($(RTL_DEFINES)); do echo -D $$define; done) \
	    $$($(RTL_LIST)) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@# The derivative's array flops get back the names that synthesis gave them, which its stages'
	@# hints carry. A new name changes no function.
	if [ -n "$(ARRAY_NAMES)" ]; then \
	    $(PYTHON) $(FLOW_SRC)/flow/array_names.py --list-size $(ARRAY_NAMES) --back \
	        $(FLOW_OUT)/6_detail_place_noscan.v $(EQUIV_DIR)/in/net.v; \
	else cp $(FLOW_OUT)/6_detail_place_noscan.v $(EQUIV_DIR)/in/net.v; fi
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'lienz_scd'" \
	    "verilog_design2_top: 'lienz_scd'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'reg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['$(realpath $(FLOW_OUT))/synth/stages']" \
	    "threads: $(TOOL_THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
