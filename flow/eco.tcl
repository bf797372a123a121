# Post-route ECO: repair on extracted wires in every mode and corner, then incremental routing

source [file dirname [info script]]/settings.tcl
read_db $flow_out/8_route.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
set ::clock_tree_built 1

# modes and scenes
# Besides the two modes of sign-off, the ideal mode times func with no driving cell on any input,
# clock ports included. A neighbour stronger than BUFx4, or closer to our pins, sees hold at the
# input registers as this mode does, so hold is repaired there too.
file mkdir $flow_out/eco
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set ideal_sdc $flow_out/eco/lienz_scd_ideal.sdc
set sink [open $ideal_sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $sink

proc corner_libraries {pvt} {
    global lib_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib
    return $files
}

# The constraints set a global of their own named mode, so the loop names its variable apart.
foreach {eco_mode eco_sdc ::sdc_mode} [list func $sdc_file func shift $sdc_file shift ideal $ideal_sdc func] {
    set_mode $eco_mode
    sta::with_output_to_variable messages { read_sdc $eco_sdc }
    set_propagated_clock [all_clocks]
    if {$eco_mode ne "func"} {
        define_scene ${eco_mode}_slow -mode $eco_mode -liberty [corner_libraries SS]
        define_scene ${eco_mode}_fast -mode $eco_mode -liberty [corner_libraries FF]
    }
}
set_mode func
set scenes {slow fast shift_slow shift_fast ideal_slow ideal_fast}

proc eco_report {label} {
    global scenes flow_out
    set inputs [get_ports -filter "direction == input" {llr_* bus_in_* rpt_* axi_* scan_*}]
    foreach scene $scenes {
        set scene_object [sta::find_scene $scene]
        set setup [sta::worst_slack_scene $scene_object max]
        set hold [sta::worst_slack_scene $scene_object min]
        set tns [sta::total_negative_slack_scene_cmd $scene_object max]
        sta::with_output_to_variable text {
            report_checks -path_delay min -scenes $scene -from $inputs -group_path_count 1 -format end -digits 1
        }
        set input_hold [lsort -real [regexp -all -inline -line {[-0-9.]+(?= \((?:MET|VIOLATED)\))} $text]]
        if {![llength $input_hold]} {
            error "eco: no input-port hold path in scene $scene"
        }
        puts [format "ECO %s: %-10s setup %7.1f ps  TNS %8.1f ps  hold %6.1f ps  input hold %6.1f ps" \
            $label $scene [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] [lindex $input_hold 0]]
    }
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    puts "ECO $label: [regexp -all -line {\(VIOLATED\)} $text] slew, capacitance and fanout violations"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
eco_report before

# repair
# Unchanged cells are locked around legalization, so that only new and resized cells move and
# every other wire stays as routed.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# scan_en's port buffer
# Placement buffers every data input at its pin but scan_en, which the functional constraints hold
# by case analysis. Where repair left the first stage of its tree far from the pin, the port drives
# a long wire, and the hand-off model writer keeps that wire's delay at its value for an ideal edge,
# so the shift model's scan_en setup reads short by the change of that delay with the input
# transition. A buffer at the pin takes the wire inside the tree, whose stages the model follows.
set port_buffer_reach 20.0
set scan_en_port [$block findBTerm scan_en]
set scan_en_box [lindex [[lindex [$scan_en_port getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set pin_x [expr {([$scan_en_box xMin] + [$scan_en_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$scan_en_box yMin] + [$scan_en_box yMax]) / 2.0 / $dbu}]
set reach 0.0
foreach iterm [[$scan_en_port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y))}]
}
if {$reach > $port_buffer_reach} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_en] -location [list $pin_x $pin_y] \
        -buffer_name scan_en_port_buffer -net_name scan_en_tree
    puts [format "ECO scan_en: a load %.1f um from the pin, port buffer inserted" $reach]
} else {
    puts [format "ECO scan_en: every load within %.1f um of the pin, no port buffer" $reach]
}

repair_design
repair_timing -setup -setup_margin 10
repair_hold 0

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        if {$master eq [[$inst getMaster] getName]} {
            if {$status in {PLACED LOCKED}} {
                $inst setPlacementStatus LOCKED
            }
            continue
        }
    }
    lappend changed $inst
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

# wires of every net whose pins were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name]}]
    if {!$moved} {
        lassign [dict get $before $name] master location
        set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {!$moved} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "ECO repair: %d cells added or resized, %d nets to route again" [llength $changed] [dict size $touched]]

filler_placement $filler_cells
global_connect
global_route -end_incremental -congestion_report_file $flow_out/9_eco.congestion.rpt

detailed_route -output_drc $flow_out/9_eco.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
check_placement -verbose

save_stage 9_eco
write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog $flow_out/final.v

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
eco_report after
set reports $flow_out/9_eco
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.$scene.setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports.$scene.hold.rpt
}
report_tns -digits 1 > $reports.tns.rpt
report_wns -digits 1 > $reports.wns.rpt
report_worst_slack -max -digits 1 >> $reports.wns.rpt
report_worst_slack -min -digits 1 >> $reports.wns.rpt
report_clock_skew -digits 1 > $reports.skew.rpt
report_design_area > $reports.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
