# Lienz-SCD constraints, in ps and fF. The mode comes from SIGNOFF_MODE or sdc_mode (func or shift).

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
if {$mode ni {func shift}} {
    error "lienz_scd.sdc: unknown mode $mode"
}

# core_clk
# The speed grade sets its own core period through CORE_PERIOD_PS, and every other variant runs at
# 1176 ps.
if {$mode eq "func"} {
    set core_period 1176
    if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
        set core_period $::env(CORE_PERIOD_PS)
    }
} else {
    set core_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
# The register clock is divided from the core source outside the block with aligned rising edges,
# so it is declared as a generated clock on its own port and every crossing is timed synchronously.
if {$mode eq "func"} {
    create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 [get_ports reg_clk]
    set reg_period [expr {2 * $core_period}]
} else {
    # The tester drives both clock ports at the shift period, so there is no division in shift.
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set reg_period 5000
}
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# skew between the clock ports
# The two clock ports may arrive up to 25 ps apart at the block, so crossings in both directions
# carry that on top of the common uncertainty.
set_clock_uncertainty -setup 60 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 60 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 33 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 33 -from [get_clocks reg_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan enable
# Functional timing never sees the scan path, because scan_en is low outside test. In shift it is
# left free: its switch between shift and capture is timed to every scan flop and clock gate from
# the tester's budget below, and both the scan and the functional data of each scan flop are timed
# at the shift clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Functional budgets are the specification's. In shift every port, scan or not, gets 40% of the
# shift period each way, so no input or output of that mode is left without a delay.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set scan_core [expr {0.4 * $core_period}]
set scan_reg [expr {0.4 * $reg_period}]
if {$mode eq "func"} {
    set llr_budget 530
    set bus_in_budget 640
    set bus_out_budget 470
    set rpt_budget 590
    set axi_budget 1180
} else {
    set llr_budget $scan_core
    set bus_in_budget $scan_core
    set bus_out_budget $scan_core
    set rpt_budget $scan_core
    set axi_budget $scan_reg
}

proc port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

proc ports_in {pattern} {
    get_ports -quiet -filter "direction == input" $pattern
}

proc ports_out {pattern} {
    get_ports -quiet -filter "direction == output" $pattern
}

# LLR stream
port_budget $core_outside $llr_budget [ports_in llr_*] [ports_out llr_*]

# through-bus
port_budget $core_outside $bus_in_budget [ports_in bus_in_*] {}
port_budget $core_outside $bus_out_budget {} [ports_out bus_out_*]

# SCI reports
port_budget $core_outside $rpt_budget [ports_in rpt_*] [ports_out rpt_*]

# AXI4-Lite
port_budget $reg_outside $axi_budget [ports_in axi_*] [ports_out axi_*]

# scan chains
# Chains 14 and 15 hold the register-domain flops and chains 0 to 13 the core flops.
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend scan_in_core [get_ports "scan_in\[$chain\]"]
    lappend scan_out_core [get_ports "scan_out\[$chain\]"]
}
port_budget $core_outside $scan_core $scan_in_core $scan_out_core
port_budget $reg_outside $scan_reg [get_ports {scan_in[14] scan_in[15]}] [get_ports {scan_out[14] scan_out[15]}]

# scan_en comes from the tester with the core chains' budget. Its paths into the register-domain
# flops and clock gates are timed as crossings from core_clk.
if {$mode eq "shift"} {
    port_budget $core_outside $scan_core [get_ports scan_en] {}
}

# raw resets
# Both reset pins are asserted asynchronously and feed only the first stage of their two-flop
# synchronizer. A hold check has no meaning on an asynchronous input, so it is cut.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The setup side keeps a bound instead of a clocked check, so the wire from the south edge to each
# synchronizer stays short. 400 ps leaves the first stage most of a core period to resolve.
set_max_delay 400 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
