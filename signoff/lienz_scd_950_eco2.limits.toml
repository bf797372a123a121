# Lienz-SCD, ECO 2 of the speed grade (lienz_scd_950_eco2): the specification's sign-off limits,
# the same as the grade's. The ECO's own targets stand in its configuration.
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                   # per rail, with 3 mW per SRAM at 850 MHz, 3.36 mW at 950 MHz

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 for power

[power]
# 3 mW per SRAM at 850 MHz, scaled with the clock
macro_mw.fakeram7_128x64 = 3.36
macro_mw.fakeregfile_128x64 = 3.36

# Clocks. Functional clocks first (950 MHz and its divide-by-two), then scan shift at 200 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.104
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, functional mode.
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "bus_in_*"
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = "bus_out_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

# Drivers and loads of every port, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Decode latency from the last soft bit, worst over the bench's runs.
[[goal]]
figure = "bench_max_decode_cycles_512"
max = 1900

[[goal]]
figure = "bench_max_decode_cycles_1024"
max = 3900

# The release's outline, fixed at RTL freeze: 210.06 x 105.03 um.
[[goal]]
figure = "die_area_um2"
min = 22062.0
max = 22063.2
