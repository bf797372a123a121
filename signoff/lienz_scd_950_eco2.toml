include = "signoff/lienz_scd_950_eco2.limits.toml"
design = "eco/lienz_scd_950_eco2.json"

# clocks
# reg_clk is core_clk divided by two outside the block with aligned rising edges, timed as a
# generated clock, so every path between the two is a synchronous one.
related_clocks = [["core_clk", "reg_clk"]]

# the layout under judgement; -D flow=DIR points at a frozen copy
[vars]
flow = "build/lienz_scd_950_eco2/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The constraints take the grade's core period from CORE_PERIOD_PS, as the flow does.
[[mode]]
name = "func"
sdc = ["constraints/lienz_scd.sdc"]
vars = { CORE_PERIOD_PS = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/lienz_scd.sdc"]
vars = { CORE_PERIOD_PS = "1052" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement; the RTL ties scan_out low"

# shift-mode port budgets
# Scan ports get the specification's 40% of the shift period each way, and the same share of the
# core period in func, where the chain ends are ordinary flop outputs. Every other port gets 40%
# in shift, so that no port of that mode is left without a delay.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "bus_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "shift"]
reason = "each reset pin is asserted asynchronously and feeds only its two-flop synchronizer; shift leaves scan_en free, so the synchronizer's functional input is live there too"

# structure
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification gives"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset inside a word is not decoded"

# second-stage parameter table
[[retimed]]
registers = ["u_sequencer.param_valid", "u_sequencer.param_format", "u_sequencer.param_e2", "u_sequencer.u_descriptor.entry_valid_q", "u_sequencer.u_descriptor.entry_format_q", "u_sequencer.u_descriptor.entry_e2_q"]
reason = "synthesis simplifies the next state of the per-candidate table and its lookup where no output depends on it, which a register-by-register comparison cannot follow; the sequential proof of the placed netlist against the RTL passes"

# metal-only change
# ECO 2 reconnects spare cells of revision B and reroutes the nets it touches. Its base layers
# (every cell in its place, fillers too), clock tree, ports, pins and outline are revision B's.
[frozen]
start = "$flow/start.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# power and area, as for the grade
[[goal]]
figure = "power_mw"
max = 83.0

[[goal]]
figure = "cell_area_um2"
max = 8876.0

# kept faults of the own checks, on the ECO's build
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_chain_cut.py --flow build/lienz_scd_950_eco2/flow"
command = "make VARIANT=lienz_scd_950_eco2 scan-sim TOOL_THREADS=4"
says = "scan-sim: FAIL"
needs = ["build/lienz_scd_950_eco2/flow/final.v"]
release = true

[[fault]]
patch = "tests/faults/regs_write_held.patch"
command = "make VARIANT=lienz_scd_950_eco2 reset-sim"
says = "reset-sim reset_reg: FAIL"
release = true

[[fault]]
name = "spare_off_chain"
build = "python3 tests/faults/spare_off_chain.py --def build/lienz_scd_950_eco2/flow/final.def"
command = "make VARIANT=lienz_scd_950_eco2 check-floorplan -o build/lienz_scd_950_eco2/flow/final.odb"
says = "FAIL  spare flops in chains"
needs = ["build/lienz_scd_950_eco2/flow/final.def"]
release = true

[[fault]]
name = "slvt_share"
build = "make --no-print-directory VARIANT=lienz_scd_950_eco2 --eval 'slvt-fault: ; @FLOW_OUT=$(FLOW_OUT) $(RUN_LAYOUT) tests/faults/slvt_share.tcl' slvt-fault TOOL_THREADS=4"
command = "make VARIANT=lienz_scd_950_eco2 targets TOOL_THREADS=4"
says = "SLVT share"
needs = ["build/lienz_scd_950_eco2/flow/1_floorplan.odb", "build/lienz_scd_950_eco2/flow/final.odb", "build/lienz_scd_950_eco2/flow/final.def", "build/lienz_scd_950/flow/7_clock_tree.def", "build/lienz_scd_950/flow/8_route.def", "build/lienz_scd_950/flow/9_eco.def"]
release = true

[[fault]]
name = "liberty_arc"
build = "make VARIANT=lienz_scd_950_eco2 views TOOL_THREADS=4 -o build/lienz_scd_950_eco2/flow/final.odb -o build/lienz_scd_950_eco2/flow/final.gds && python3 tests/faults/liberty_arc.py --views build/lienz_scd_950_eco2/flow/views"
command = "make VARIANT=lienz_scd_950_eco2 views TOOL_THREADS=4 -o build/lienz_scd_950_eco2/flow/final.odb -o build/lienz_scd_950_eco2/flow/final.gds"
says = "fast port timing differs by more than"
needs = ["build/lienz_scd_950_eco2/flow/final.odb", "build/lienz_scd_950_eco2/flow/final.gds", "build/lienz_scd_950_eco2/flow/views/*"]
release = true

[[fault]]
name = "liberty_last_load"
build = "make VARIANT=lienz_scd_950_eco2 views TOOL_THREADS=4 -o build/lienz_scd_950_eco2/flow/final.odb -o build/lienz_scd_950_eco2/flow/final.gds && python3 tests/faults/liberty_arc.py --views build/lienz_scd_950_eco2/flow/views --last-load"
command = "make VARIANT=lienz_scd_950_eco2 views TOOL_THREADS=4 -o build/lienz_scd_950_eco2/flow/final.odb -o build/lienz_scd_950_eco2/flow/final.gds"
says = "shift fast port timing differs by more than"
needs = ["build/lienz_scd_950_eco2/flow/final.odb", "build/lienz_scd_950_eco2/flow/final.gds", "build/lienz_scd_950_eco2/flow/views/*"]
release = true

[[fault]]
patch = "tests/faults/smoke_report_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lienz_scd_950_eco2_revision_b.patch"
fails = "bench"

# ECO 2's bench on revision B's final layout, which has the spares but not the change
[[fault]]
name = "revision_b_layout"
build = "cp build/lienz_scd_950/flow/final.def build/lienz_scd_950_eco2/flow/final.def"
fails = "gatesim"
needs = ["build/lienz_scd_950/flow/final.def", "build/lienz_scd_950_eco2/flow/final.def"]
release = true
