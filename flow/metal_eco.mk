# Metal-only ECO on the spare cells of a frozen routed layout

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v &: $(FLOW_OUT)/start.odb $(FLOW_OUT)/start.v \
    $(FLOW_OUT)/synth.v $(STAGE_COMMON)
	@echo "metal-only ECO: no stage yet"; exit 1
