# Worst hold paths after the clock tree and before its repair, taken apart term by term

source [file dirname [info script]]/../../flow/settings.tcl
set out_dir [expr {[info exists ::env(ANALYSIS_OUT)] ? $::env(ANALYSIS_OUT) : $flow_out}]
set path_count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 20}]
set margin 10
file mkdir $out_dir

read_db $flow_out/7_cts_only.odb
load_timing
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $sdc_file }

# Read the terms off the expanded report. The launch clock arrival is the time on the line before
# the data startpoint, which for an input port also holds its minimum input delay (0 ps here).
proc path_terms {scene from to} {
    set start "[get_full_name $from] "
    sta::with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -from $from -to $to -format full_clock_expanded -digits 3
    }
    set terms [dict create uncertainty 0.0 crpr 0.0]
    set previous 0.0
    set section launch
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time|slack)} $line -> time what]} {
            set delay 0.0
        } elseif {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time what]} {
            continue
        }
        if {$section eq "launch" && [string first $start "[string range $what 2 end] "] == 0} {
            dict set terms launch $previous
            set section data
        }
        switch -glob -- $what {
            "data arrival time" {
                if {$section eq "data"} {
                    dict set terms arrival $time
                    set section capture
                }
            }
            "*uncertainty" { dict set terms capture $previous; dict set terms uncertainty $delay }
            "clock reconvergence pessimism" { dict set terms crpr $delay }
            "library hold time" { dict set terms library $delay }
            "data required time" {
                if {![dict exists $terms required]} {
                    dict set terms required $time
                }
            }
            "slack" { dict set terms slack $time }
        }
        set previous $time
    }
    return $terms
}

# worst paths of both corners, one per endpoint
set candidates {}
foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count $path_count \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend candidates [list [get_property $path_end slack] $scene [get_property $path_end startpoint] \
            [get_property $path_end endpoint] \
            [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]]]
    }
}
set chosen {}
set seen [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
    set endpoint [get_full_name [lindex $candidate 3]]
    if {![dict exists $seen $endpoint] && [llength $chosen] < $path_count} {
        dict set seen $endpoint 1
        lappend chosen $candidate
    }
}

# terms with the constraints' derates, then without them
set rows {}
foreach candidate $chosen {
    lassign $candidate slack scene start endpoint start_clock end_clock
    lappend rows [list $scene $start $endpoint $start_clock $end_clock [path_terms $scene $start $endpoint]]
}
unset_timing_derate
set table [open $out_dir/hold_paths.tsv w]
puts $table [join {scene startpoint endpoint start_clock end_clock data_path launch_clock capture_clock crpr
    library_hold uncertainty slack derate_effect slack_without_derate margin slack_to_margin} \t]
set text [open $out_dir/hold_paths.txt w]
puts $text [format "%-5s %-13s %-22s %-22s %6s %6s %6s %5s %5s %5s %6s %6s %7s" scene clocks start end \
    data launch capture crpr hold unc slack derate to_10ps]
foreach row $rows {
    lassign $row scene start endpoint start_clock end_clock terms
    set plain [path_terms $scene $start $endpoint]
    set start [get_full_name $start]
    set endpoint [get_full_name $endpoint]
    set data [expr {[dict get $terms arrival] - [dict get $terms launch]}]
    set slack [dict get $terms slack]
    set derate [expr {[dict get $plain slack] - $slack}]
    set values [list $data [dict get $terms launch] [dict get $terms capture] [dict get $terms crpr] \
        [dict get $terms library] [dict get $terms uncertainty] $slack $derate [dict get $plain slack] $margin \
        [expr {$slack - $margin}]]
    puts $table [join [concat [list $scene $start $endpoint $start_clock $end_clock] [lmap value $values {format %.1f $value}]] \t]
    puts $text [format "%-5s %-13s %-22s %-22s %6.1f %6.1f %6.1f %5.1f %5.1f %5.1f %6.1f %6.1f %7.1f" $scene \
        "$start_clock>$end_clock" [string range $start end-21 end] [string range $endpoint end-21 end] \
        {*}[lrange $values 0 7] [lindex $values end]]
}
close $table
close $text
