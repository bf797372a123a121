# Synthesis of lienz_scd for gatesyn: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# slow corner, LVT
# The first library sets the time unit (ps). SLVT goes only onto the survivor-select cone,
# which the layout swaps after the floorplan, so synthesis sees LVT alone.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# macros last
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# cells
# DFFHQx4 has no scan twin, and scan flops are swapped in by the layout, not chosen here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L SDF*_ASAP7_75t_L DFFLQ*_ASAP7_75t_L DFFASR*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers stay as written, in their own polarity, so the RTL check and equivalence pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# clock gates
# One gate for each enable, however many registers share it: the tree stage builds the branch
# behind a gate. Split into gates of seven registers or fewer, as the default drive estimate had
# it in release 1.2, the enables took 1,311 gates where 642 served, and their clock pins were most
# of the ungated tree's load. Sets of two and three bits get a gate too, which took 0.3 mW off the
# workload power of each macro.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 2 -max_bits 512 -free_trees

# The survivor-select cone keeps its module name in the flat netlist, so the layout can find it.
set_keep_hierarchy -in_place scd_survivor_select*

# variant defines, NAME=VALUE words taken from the design description
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend define_options -define $define
    }
}

read_rtl -top lienz_scd {*}$define_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/synth.v

# reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

set cell_count 0
set slvt_count 0
set area 0.0
foreach cell [get_cells *] {
    incr cell_count
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt_count
    }
    set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "slvt_cells %d" $slvt_count]
puts $summary [format "slvt_share_pct %.1f" [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]]
close $summary
