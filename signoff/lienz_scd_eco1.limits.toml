# Lienz-SCD, first ECO of lienz_scd (the ID register gives the list size): the specification's
# sign-off limits, the same as the macro's. The ECO's own targets stand in its configuration.
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                   # per rail, with 3 mW per SRAM

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 for power

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# Clocks. Functional clocks first, then scan shift at 200 MHz on every clock.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.352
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

# Outline fixed at RTL freeze: 210.06 x 105.03 um, twice as wide as tall, 46% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 22062.0
max = 22063.2
