# Worst setup paths through survivor selection and from the path banks through the crossbar

source [file dirname [info script]]/settings.tcl
set layout [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$flow_out/6_detail_place.odb"}]
set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "$flow_out/paths.rpt"}]

read_db $layout
load_timing

# Wires are estimated from the placement unless the sign-off extraction is given, and the clock is
# propagated once a tree stands.
if {[info exists ::env(PATHS_SPEF)]} {
    read_spef -corner slow $::env(PATHS_SPEF)
    set wires "extracted ($::env(PATHS_SPEF))"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}
if {[llength [get_cells -quiet -hierarchical *clkbuf*]] || [llength [get_nets -quiet clknet*]]} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}

set survivor_pins [get_pins -quiet u_list_decoder.u_survivor_select.*/Y]
set candidates [get_cells -quiet u_list_decoder.u_survivor_select.cand_metric*]
set bank_cells [get_cells -quiet u_list_decoder.g_bank*.u_bank.u_mem]
if {[llength $survivor_pins] == 0 || [llength $bank_cells] == 0 || [llength $candidates] == 0} {
    error "paths: no survivor-select cells or no path banks in $layout"
}

set out [open $report w]
puts $out "Layout $layout, slow corner, wires $wires, clocks $clocks"
close $out

puts [format "Paths: %s, %d survivor-select outputs, %d path banks, wires %s, clocks %s" \
    [file tail $layout] [llength $survivor_pins] [llength $bank_cells] $wires $clocks]
# The selection loop runs from the registered candidate metrics through the rank counts to the
# survivors' metric and pointer registers and the one-hot select.
foreach {name options} [list survivor_select [list -through $survivor_pins] \
    selection_loop [list -from $candidates] crossbar [list -from $bank_cells]] {
    set paths [find_timing_paths -path_delay max -corner slow {*}$options]
    if {[llength $paths] == 0} {
        error "paths: no timed path for $name"
    }
    set path [lindex $paths 0]
    puts [format "Paths: %-16s slack %7.1f ps from %s to %s" $name \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    sta::with_output_to_variable text { report_checks -path_delay max -corner slow {*}$options -fields {fanout cap slew} -digits 1 }
    set out [open $report a]
    puts $out "\n$name\n$text"
    close $out
}
