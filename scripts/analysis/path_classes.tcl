# Setup endpoints at the slow corner by path class, with the worst path of each class taken apart

# The flow settings pin eight threads. An analysis often runs beside a flow, so it keeps the count
# given on the command line (-threads).
set threads [sta::thread_count]
source [file dirname [info script]]/../../flow/settings.tcl
set_thread_count $threads

set stage [expr {[info exists ::env(PATH_CLASSES_STAGE)] ? $::env(PATH_CLASSES_STAGE) : "placement"}]
set report [expr {[info exists ::env(PATH_CLASSES_REPORT)] ? $::env(PATH_CLASSES_REPORT) :
    "$flow_out/path_classes_$stage.rpt"}]

# layout and wires
# At global route the clock tree stage's database is timed as the route stage times it before
# its own repair.
if {$stage eq "placement"} {
    set layout 6_detail_place
    open_stage $layout
    estimate_parasitics -placement
    set wires "estimated from placement"
    set clocks ideal
} elseif {$stage eq "global_route"} {
    set layout 7_clock_tree
    open_stage $layout
    set ::clock_tree_built 1
    sta::with_output_to_variable messages { read_sdc $sdc_file }
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route
    estimate_parasitics -global_routing
    set wires "estimated from global routes"
    set clocks propagated
} else {
    error "path classes: unknown stage $stage (placement or global_route)"
}

# class members
# A pattern that matches nothing stops the script, so that a renamed instance can't empty a class
# without notice.
proc name_set {query} {
    set objects [uplevel 1 $query]
    if {[llength $objects] == 0} {
        error "path classes: $query matches nothing in the layout"
    }
    set names [dict create]
    foreach object $objects {
        dict set names [get_full_name $object] 1
    }
    return $names
}

set port_classes {llr_ "LLR stream" bus_in_ "bus entry" bus_out_ "bus exit" rpt_ "reports" axi_ "AXI4-Lite"}
foreach {prefix name} $port_classes {
    name_set [list get_ports -quiet $prefix*]
}
set candidates [name_set {get_cells -quiet u_list_decoder.u_survivor_select.cand_*}]
set survivor_pins [name_set {get_pins -quiet u_list_decoder.u_survivor_select.*/Y}]
set banks [name_set {get_cells -quiet -filter "ref_name == fakeregfile_128x64" \
    u_list_decoder.g_bank*.u_bank.u_mem}]
set buffers [name_set {get_cells -quiet -filter "ref_name == fakeram7_128x64" u_rate_recovery.u_cb*.u_mem}]
set macros [dict merge $banks $buffers]

set class_names [concat [dict values $port_classes] {"other ports" "between the clocks" "selection loop"
    "through selection" "bank to bank" "crossbar to PE registers" "others"}]
foreach name $class_names {
    dict set endpoint_count $name 0
    dict set failing_count $name 0
}

# worst path of every endpoint
set entries {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
        -endpoint_path_count 1] {
    lappend entries [list [get_property $path_end slack] $path_end]
}
if {[llength $entries] == 0} {
    error "path classes: no timed setup path in $layout"
}

# classes
# Each endpoint counts once, in the first class that its worst path matches.
set seen [dict create]
set worst [dict create]
set failing 0
foreach entry [lsort -real -index 0 $entries] {
    lassign $entry slack path_end
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[dict exists $seen $end_name]} {
        continue
    }
    dict set seen $end_name 1

    set start_port [get_property $start is_port]
    set end_port [get_property $end is_port]
    set start_cell [expr {$start_port ? "" : [get_full_name [get_cells -of_objects $start]]}]
    set end_cell [expr {$end_port ? "" : [get_full_name [get_cells -of_objects $end]]}]
    set clock_pair [lmap property {startpoint_clock endpoint_clock} {
        set clock [get_property $path_end $property]
        expr {[llength $clock] ? [get_name $clock] : "none"}
    }]

    if {$start_port || $end_port} {
        set port [expr {$start_port ? $start_name : $end_name}]
        set class "other ports"
        foreach {prefix name} $port_classes {
            if {[string match $prefix* $port]} {
                set class $name
                break
            }
        }
    } elseif {[lindex $clock_pair 0] ne [lindex $clock_pair 1]} {
        set class "between the clocks"
    } else {
        set through 0
        foreach point [get_property $path_end points] {
            if {[dict exists $survivor_pins [get_full_name [get_property $point pin]]]} {
                set through 1
                break
            }
        }
        if {$through && [dict exists $candidates $start_cell]} {
            set class "selection loop"
        } elseif {$through} {
            set class "through selection"
        } elseif {[dict exists $banks $start_cell] && [dict exists $banks $end_cell]} {
            set class "bank to bank"
        } elseif {[dict exists $macros $start_cell] && ![dict exists $macros $end_cell]} {
            set class "crossbar to PE registers"
        } else {
            set class others
        }
    }

    dict incr endpoint_count $class
    if {$slack < 0} {
        dict incr failing_count $class
        incr failing
    }
    if {![dict exists $worst $class]} {
        dict set worst $class [dict create slack $slack path_end $path_end start $start_name end $end_name \
            clocks [join $clock_pair >] from [expr {$start_port ? $start : [get_cells -of_objects $start]}] \
            to $end macro_start [dict exists $macros $start_cell]]
    }
}

# Terms of one worst path. The data path comes from the path's points, where a driver pin closes a
# cell arc and a load pin a wire, and the clock and check terms from its expanded report.
proc path_terms {path_end text start_is_macro} {
    set terms [dict create launch 0.0 input 0.0 sram 0.0 cells 0.0 wires 0.0 capture 0.0 crpr 0.0 \
        uncertainty 0.0 setup 0.0 output 0.0]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    set previous $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            dict set terms cells [expr {[dict get $terms cells] + $arrival - $previous}]
        } else {
            dict set terms wires [expr {[dict get $terms wires] + $arrival - $previous}]
        }
        set previous $arrival
    }
    set data_arrival $previous

    # The launch clock arrival is the time on the line before the startpoint, unless that line is
    # the input delay of a port.
    set start_line "[get_full_name $start] "
    set section launch
    set captured 0
    set previous_time 0.0
    set previous_label ""
    set previous_delay 0.0
    foreach line [split $text \n] {
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> delay time what]} {
            if {![regexp {^\s*(-?[0-9.]+)\s+(\S.*)$} $line -> time what]} {
                continue
            }
            set delay 0.0
        }
        set label [regsub {^[\^v] } $what {}]
        if {$section eq "launch" && [string first $start_line "$label "] == 0} {
            set launch $previous_time
            if {$previous_label eq "input external delay"} {
                dict set terms input $previous_delay
                set launch [expr {$previous_time - $previous_delay}]
            }
            dict set terms launch $launch
            set start_term [expr {$start_is_macro ? "sram" : "cells"}]
            dict set terms $start_term \
                [expr {[dict get $terms $start_term] + $start_arrival - $launch - [dict get $terms input]}]
            set section data
        } elseif {$section eq "data" && $label eq "data arrival time"} {
            set section capture
        } elseif {$section eq "capture"} {
            set term ""
            switch -glob -- $label {
                "*uncertainty" { lassign [list uncertainty [expr {-$delay}]] term value }
                "clock reconvergence pessimism" { lassign [list crpr $delay] term value }
                "library setup time" { lassign [list setup [expr {-$delay}]] term value }
                "output external delay" { lassign [list output [expr {-$delay}]] term value }
                "slack*" {
                    dict set terms slack $time
                    break
                }
            }
            # The capture clock arrival is the time on the line before the first of these terms.
            if {$term ne ""} {
                if {!$captured} {
                    dict set terms capture $previous_time
                    set captured 1
                }
                dict set terms $term $value
            }
        }
        set previous_time $time
        set previous_label $label
        set previous_delay $delay
    }
    if {$section ne "capture" || ![dict exists $terms slack]} {
        error "path classes: cannot read the report of the path to $endpoint"
    }

    # The terms must add up to the slack, or the report was read wrongly.
    set arrival [expr {[dict get $terms launch] + [dict get $terms input] + [dict get $terms sram] +
        [dict get $terms cells] + [dict get $terms wires]}]
    set required [expr {[dict get $terms capture] - [dict get $terms uncertainty] + [dict get $terms crpr] -
        [dict get $terms setup] - [dict get $terms output]}]
    if {abs($arrival - $data_arrival) > 0.05 || abs($required - $arrival - [dict get $terms slack]) > 0.05 ||
            abs([dict get $terms slack] - [get_property $path_end slack]) > 0.05} {
        error "path classes: terms of the path to $endpoint do not add up"
    }
    return $terms
}

# worst paths taken apart
set texts [dict create]
set terms [dict create]
foreach name [dict keys $worst] {
    set path [dict get $worst $name]
    sta::with_output_to_variable text {
        report_checks -path_delay max -corner slow -from [dict get $path from] -to [dict get $path to] \
            -format full_clock_expanded -fields {input_pin} -digits 3
    }
    dict set texts $name $text
    dict set terms $name [path_terms [dict get $path path_end] $text [dict get $path macro_start]]
}

# summary
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Setup path classes at $stage, $layout.odb in $flow_out"
puts $out "Slow corner, wires $wires, clocks $clocks, [dict size $seen] endpoints, $failing failing"
puts $out ""
puts $out [format "%-24s %7s %9s %9s  %s" class failing endpoints "worst ps" "worst path"]
puts [format "Path classes at %s: %d of %d endpoints failing, report %s" $stage $failing \
    [dict size $seen] $report]
foreach name $class_names {
    if {[dict exists $worst $name]} {
        set path [dict get $worst $name]
        set line [format "%-24s %7d %9d %9.1f  %s to %s" $name [dict get $failing_count $name] \
            [dict get $endpoint_count $name] [dict get $path slack] [dict get $path start] \
            [dict get $path end]]
    } else {
        set line [format "%-24s %7d %9d %9s" $name 0 0 none]
    }
    puts $out $line
    puts "Path classes: $line"
}

# terms table
puts $out ""
puts $out "Worst path of each class, in ps. Launch and capture are the clock arrivals at the start and end"
puts $out "clock pins, or at the reference pin of a port's delay. Input and output are the port delays, and"
puts $out "sram is the macro's clock to output. Cells include the start register's clock to output and the"
puts $out "driver of an input port."
puts $out ""
set columns {launch input sram cells wires capture crpr uncertainty setup output slack}
set widths [lmap column $columns {expr {max(7, [string length $column])}}]
puts $out [format "%-24s %-17s" class clocks][join [lmap column $columns width $widths {
    format " %${width}s" $column
}] ""]
foreach name $class_names {
    if {[dict exists $terms $name]} {
        set values [lmap column $columns width $widths {
            format " %${width}.1f" [dict get $terms $name $column]
        }]
        puts $out [format "%-24s %-17s" $name [dict get $worst $name clocks]][join $values ""]
    }
}

# full reports
foreach name $class_names {
    if {[dict exists $texts $name]} {
        puts $out "\n$name\n"
        puts $out [string trimright [dict get $texts $name]]
    }
}
close $out
