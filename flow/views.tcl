# Hand-off views of the routed block: LEF, netlist and SDC, or one mode's Liberty model at one corner
# (with that corner's SPEF), or that model's port timing on the layout

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set layout [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_out/9_eco.odb"}]
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$flow_out/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$flow_out/views_work"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set step [expr {[info exists ::env(VIEWS_STEP)] && $::env(VIEWS_STEP) ne "" ? $::env(VIEWS_STEP) : "model"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/lienz_scd.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set top lienz_scd

file mkdir $views $work
read_db $layout

# libraries of one corner
# A session holds one corner only, because with several loaded the model of the fast corner
# takes the slow corner's clock-to-output. LEF, netlist and SDC are written with the slow one.
# The SRAMs have a typical view only, which serves every corner.
set library_corner [expr {$corner eq "" ? "slow" : $corner}]
set pvt [dict get {slow SS typical TT fast FF} $library_corner]
define_corners $library_corner
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Port budgets refer to the built tree's mean arrival, as in the routing stage. Every layout
# stage already stops on a warning from these constraints, so warnings only go to the log here.
set ::clock_tree_built 1

# abstract, netlist and constraints
# The constraints take their branch from sdc_mode, so each mode is read into a mode of its own.
if {$corner eq ""} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog $views/$top.v

    foreach mode {func shift} {
        set_mode $mode
        set ::sdc_mode $mode
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]
    }
    write_sdc -mode func -digits 4 $views/$top.sdc
    write_sdc -mode shift -digits 4 $views/${top}_shift.sdc
    exit
}

# constraints of the model's mode
# The model counts the clock port's driving cell into every arc, so the driving cells are
# dropped here and left to the parent's own constraints.
set mode [expr {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne "" ? $::env(VIEWS_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "views: unknown mode $mode"
}
set tag [expr {$mode eq "func" ? $corner : "shift_$corner"}]
set model ${top}_$tag
set model_sdc $work/$model.sdc
if {$step eq "model"} {
    set source [open $sdc_file]
    set lines [split [read $source] \n]
    close $source
    set sink [open $model_sdc w]
    puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $sink
}
set ::sdc_mode $mode
read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
# The kit has one RC model, so the three corners' SPEF hold the same wires. The functional model's
# session extracts them, and the shift model and both port sessions read that file.
set spef $views/${top}_$corner.spef
if {$step eq "model" && $mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# timing model
if {$step eq "model"} {
    write_timing_model -corner $library_corner -library_name $model $views/$model.lib
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    exit
}
if {$step ne "ports"} {
    error "views: unknown step $step"
}

# port timing of the layout
# This session times every data port from the port itself, so the port budgets drop out just as
# the model writer drops them. The model's setup and hold values keep the 5% derates and leave out
# the clock uncertainty. Its clock-to-output arcs carry no derate at all, so the outputs are timed
# after the inputs, with the derates unset.
# The points file comes from the model's own tables. Each point gives the clock ports and the
# compared inputs a transition and the compared outputs a load outside the pin.
source $work/points_$tag.tcl

# Times of one path of a full_clock report, in the report's own order: the clock edges, the
# input port's arrival, the data arrival, the capture clock at the register and the check.
proc path_times {report} {
    set number {(-?[0-9]+\.[0-9]+)}
    set paths {}
    foreach block [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
        set path [dict create edges {} from_input 0]
        set last ""
        set state data
        foreach line [split $block \n] {
            if {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\(rise edge\\)" $line -> delay time clock]} {
                dict lappend path edges [list $clock $time]
            } elseif {[regexp "^\\s*$number\\s+$number\\s+(?:\\S )?input external delay" $line]} {
                set state input
            } elseif {$state eq "input" && [regexp "^\\s*$number\\s+$number\\s+\\S \\S+ \\(in\\)" $line -> delay time]} {
                dict set path from_input 1
                dict set path start $time
                set state data
            } elseif {[regexp "^\\s*$number\\s+data arrival time" $line -> time] && ![dict exists $path arrival]} {
                dict set path arrival $time
            } elseif {[regexp "^\\s*$number\\s+$number\\s+(?:inter-)?clock (uncertainty|reconvergence pessimism)" $line]} {
                if {![dict exists $path capture]} {
                    dict set path capture $last
                }
            } elseif {[regexp "^\\s*$number\\s+$number\\s+library (setup|hold) time" $line -> delay]} {
                dict set path margin $delay
            }
            regexp "^\\s*$number\\s+$number\\s" $line -> delay last
        }
        if {![dict exists $path arrival] || [llength [dict get $path edges]] != 2} {
            error "views: report not understood:\n$block"
        }
        lappend paths $path
    }
    return $paths
}

# A value for each named port, set with one command for every distinct value.
proc set_by_port {command values} {
    set groups [dict create]
    dict for {name value} $values {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            error "views: the points name $name, which is not one port"
        }
        dict lappend groups $value $port
    }
    dict for {value ports} $groups {
        $command $value $ports
    }
}

set started [clock milliseconds]
set table [open $work/ports_$tag.txt w]
puts $table "# $top $mode at $corner, ps and fF: check, port, edge, clock, value, clock transition, then the"
puts $table "# input transition for setup and hold or the load outside the pin for clock-to-output"
set inputs [get_ports -filter "direction == input" {llr_* bus_in_* rpt_* axi_* scan_in* scan_en}]
set outputs [get_ports -filter "direction == output" {llr_* bus_out_* rpt_* axi_* scan_out*}]

# setup and hold at the inputs
foreach point $points {
    lassign $point label transitions loads
    set_by_port set_input_transition $transitions
    foreach port $inputs {
        # A port without a table in the model keeps its ideal edge and is timed all the same, so
        # that the check sees an arc that the model lacks.
        set name [get_full_name $port]
        set transition [expr {[dict exists $transitions $name] ? [dict get $transitions $name] : 0}]
        foreach {delay check} {max setup min hold} {
            foreach edge {rise fall} {
                with_output_to_variable report {
                    report_checks -${edge}_from $port -path_delay $delay -format full_clock -digits 4
                }
                foreach path [path_times $report] {
                    if {![dict get $path from_input] || ![dict exists $path capture] || ![dict exists $path margin]} {
                        error "views: $check path from $name has no input delay, capture clock or check"
                    }
                    lassign [lindex [dict get $path edges] 1] clock capture_edge
                    set latency [expr {[dict get $path capture] - $capture_edge}]
                    set data [expr {[dict get $path arrival] - [dict get $path start]}]
                    if {$check eq "setup"} {
                        set value [expr {$data - $latency - [dict get $path margin]}]
                    } else {
                        set value [expr {$latency - $data + [dict get $path margin]}]
                    }
                    puts $table [format "%s %s %s %s %.4f %s %s" $check $name $edge $clock $value \
                        [dict get $transitions $clock] $transition]
                }
            }
        }
    }
}

# clock-to-output
unset_timing_derate
foreach point $points {
    lassign $point label transitions loads
    set_by_port set_input_transition $transitions
    set_by_port set_load $loads
    foreach port $outputs {
        # The report leaves out the pin load of a port that has none.
        set name [get_full_name $port]
        with_output_to_variable report {report_net -digits 4 $name}
        if {![regexp {output port(?: pin\s+([0-9.]+))? \(} $report -> load]} {
            error "views: no load found on $name"
        }
        if {$load eq ""} {
            set load 0
        }
        foreach {delay side} {max late min early} {
            foreach edge {rise fall} {
                with_output_to_variable report {
                    report_checks -${edge}_to $port -path_delay $delay -format full_clock -digits 4
                }
                foreach path [path_times $report] {
                    if {[dict get $path from_input]} {
                        error "views: $name is reached from an input, which the check does not compare"
                    }
                    lassign [lindex [dict get $path edges] 0] clock launch_edge
                    set value [expr {[dict get $path arrival] - $launch_edge}]
                    puts $table [format "%s %s %s %s %.4f %s %s" $side $name $edge $clock $value \
                        [dict get $transitions $clock] $load]
                }
            }
        }
    }
}
close $table
puts [format "views: %s port timing at %d points in %.1f s" $model [llength $points] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
