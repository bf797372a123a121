# Global and detailed routing, fillers and the final database

source [file dirname [info script]]/settings.tcl
open_stage 7_clock_tree
set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $sdc_file }
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_route -congestion_report_file $flow_out/8_route.congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin

# power recovery
# Cells on paths with slack beyond the setup margin are made smaller or moved to RVT. Both
# change delays, so hold is repaired again after it.
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_hold $setup_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $flow_out/8_route.congestion.rpt

detailed_route -output_drc $flow_out/8_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 8_route
write_verilog $flow_out/8_route.v

# reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set reports $flow_out/8_route
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports.hold.rpt
report_tns -digits 1 > $reports.tns.rpt
report_wns -digits 1 > $reports.wns.rpt
report_worst_slack -max -digits 1 >> $reports.wns.rpt
report_worst_slack -min -digits 1 >> $reports.wns.rpt
report_clock_skew -digits 1 > $reports.skew.rpt
report_design_area > $reports.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
