# Hold endpoints under the margin of one stage's repair, on the database that the repair saw

source [file dirname [info script]]/../../flow/settings.tcl
set stage $::env(HOLD_STAGE)
set out_dir [expr {[info exists ::env(ANALYSIS_OUT)] ? $::env(ANALYSIS_OUT) : $flow_out}]
file mkdir $out_dir

# stage database and parasitics
if {$stage eq "tree"} {
    read_db $flow_out/7_cts_only.odb
    load_timing
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    sta::with_output_to_variable messages { read_sdc $sdc_file }
    set margin 10
    set scenes {slow fast}
} elseif {$stage eq "route"} {
    open_stage 7_clock_tree
    set ::clock_tree_built 1
    sta::with_output_to_variable messages { read_sdc $sdc_file }
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route
    estimate_parasitics -global_routing
    set margin 5
    set scenes {slow fast}
} elseif {$stage eq "eco"} {
    read_db $flow_out/8_route.odb
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set ::clock_tree_built 1

    # The ideal mode is func without any set_driving_cell, as the ECO stage builds it.
    set source [open $sdc_file]
    set lines [split [read $source] \n]
    close $source
    set ideal_sdc $out_dir/lienz_scd_ideal.sdc
    set sink [open $ideal_sdc w]
    puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $sink

    proc corner_libraries {pvt} {
        global lib_dir
        set files {}
        foreach vt {LVT SLVT} {
            foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                lappend files $lib_dir/asap7sc7p5t_[format $group $vt $pvt]
            }
        }
        lappend files $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib
        return $files
    }

    # The constraints keep their own global named mode, so the loop variable has another name.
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
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set margin 10
    set scenes {slow fast shift_slow shift_fast ideal_slow ideal_fast}
} else {
    error "hold_scenes: HOLD_STAGE must be tree, route or eco, not '$stage'"
}

# worst scene of every endpoint under the margin
set worst [dict create]
set per_scene [dict create]
foreach scene $scenes {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]
    dict set per_scene $scene [llength $ends]
    foreach path_end $ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 1] <= $slack} {
            continue
        }
        set clocks {}
        foreach key {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $key]
            lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
        }
        dict set worst $endpoint [list $scene $slack {*}$clocks [get_full_name [get_property $path_end startpoint]]]
    }
}

set table [open $out_dir/hold_scenes.$stage.tsv w]
puts $table [join {stage endpoint scene slack start_clock end_clock startpoint} \t]
set by_scene [dict create]
set by_clocks [dict create]
dict for {endpoint row} $worst {
    lassign $row scene slack start_clock end_clock startpoint
    puts $table [join [list $stage $endpoint $scene [format %.1f $slack] $start_clock $end_clock $startpoint] \t]
    dict incr by_scene $scene
    dict incr by_clocks "$start_clock > $end_clock"
}
close $table

set summary [open $out_dir/hold_scenes.$stage.txt w]
puts $summary "stage $stage: [dict size $worst] endpoints under the $margin ps margin"
puts $summary "\nendpoints under the margin in each scene"
dict for {scene count} $per_scene {
    puts $summary [format "  %-12s %6d" $scene $count]
}
puts $summary "\nendpoints by scene of their worst slack"
dict for {scene count} $by_scene {
    puts $summary [format "  %-12s %6d" $scene $count]
}
puts $summary "\nendpoints by clocks"
dict for {clocks count} $by_clocks {
    puts $summary [format "  %-24s %6d" $clocks $count]
}
close $summary
