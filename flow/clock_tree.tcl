# Clock trees, then setup and hold repair against the built trees

source [file dirname [info script]]/settings.tcl
open_stage 6_detail_place

# Clock wires are estimated on M5, where they mostly run, not with the platform's slower average.
set_wire_rc -clock -layer M5

# The tree is built to a clock slew at the registers of about 65 ps at the slow corner, some
# 45 ps at the typical one against the specification's 60 ps. Sharper edges took more and larger
# buffers, and the tree's buffers were the largest part of the cells' power in release 1.2.
set_max_transition 85 -clock_path [all_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
estimate_parasitics -placement
report_clock_skew -digits 1

# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again now.
set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $sdc_file }
puts -nonewline $messages

# balance of the two trees
# reg_clk is core_clk divided by two outside the block, with aligned rising edges, and comes in on
# a port of its own, so its tree shares no branch with core_clk's. Built alone, it reached its
# registers about 60 ps before core_clk reached the core's, and the paths from the register file
# into the core missed hold by up to 72 ps before repair in release 1.2 (plan, section Clock
# trees). A chain of buffers at the root of reg_clk's tree brings its mean arrival at the
# registers to core_clk's at the fast corner, where hold is closed.
proc clock_gap {} {
    estimate_parasitics -placement
    return [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival reg_clk fast]}]
}
set block [ord::get_db_block]
set root [[$block findNet reg_clk] getITerms]
if {[llength $root] != 1} {
    error "clock tree: reg_clk drives [llength $root] pins, not the one root buffer of its tree"
}
set root_inst [[lindex $root 0] getInst]
lassign [$root_inst getLocation] root_x root_y
set dbu [$block getDbUnitsPerMicron]
set gap [clock_gap]
set balance_buffers 0
puts [format "Clock balance: reg_clk's mean arrival %.1f ps before core_clk's at the fast corner" $gap]
while {$gap > 5.0 && $balance_buffers < 20} {
    incr balance_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets reg_clk] \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
        -buffer_name clkbal_reg_clk_$balance_buffers -net_name clkbal_reg_clk_net_$balance_buffers
    set gap [clock_gap]
}
puts [format "Clock balance: %d buffers at reg_clk's root, mean arrivals now %.1f ps apart" $balance_buffers $gap]
report_clock_skew -digits 1
sta::with_output_to_variable messages { read_sdc $sdc_file }

repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin
detailed_placement
check_placement -verbose
global_connect

save_stage 7_clock_tree

# reports
estimate_parasitics -placement
set reports $flow_out/7_clock_tree
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports.hold.rpt
report_tns -digits 1 > $reports.tns.rpt
report_wns -digits 1 > $reports.wns.rpt
report_worst_slack -max -digits 1 >> $reports.wns.rpt
report_worst_slack -min -digits 1 >> $reports.wns.rpt
report_clock_skew -digits 1 > $reports.skew.rpt
report_design_area > $reports.area.rpt
