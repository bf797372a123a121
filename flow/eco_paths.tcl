# Worst functional paths through an ECO's new cells, or the spares that a metal-only ECO used, on
# the final layout, setup at the slow corner or hold at the fast one, with the sign-off command's
# extraction of that corner
# Sign-off judges every path; this report names the patch's own worst paths for the run record. It
# fails when the layout has no new cell or used spare, or when a slack is negative.

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/lienz_scd.sdc"}]
set corner $::env(CORNER)
set prefix $::env(ECO_PREFIX)
set spef $::env(ECO_PATHS_SPEF)
set report $::env(ECO_PATHS_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

if {![file exists $spef]} {
    error "eco-paths: no extraction $spef"
}
set check [dict get {slow setup fast hold} $corner]
set pvt [dict get {slow SS fast FF} $corner]

read_db $flow_out/final.odb
define_corners $corner
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_spef $spef

set ::clock_tree_built 1
set ::sdc_mode func
# reg_clk is divided from core_clk outside the block, so no path joins the two ports, and the timer
# says so on a layout with a clock tree (STA-1062). Any other warning stops the report.
sta::with_output_to_variable messages { read_sdc $sdc_file }
set other [lsearch -all -inline -regexp [split $messages \n] {WARNING (?!STA-1062\] generated clock reg_clk )}]
if {[llength $other]} {
    error "eco-paths: $sdc_file gave warnings:\n[join $other \n]"
}
set_propagated_clock [all_clocks]

# The stage of a metal-only ECO lists the spares that it used, since it adds no cell.
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    if {![file exists $::env(ECO_SPARES)]} {
        error "eco-paths: no list of used spares $::env(ECO_SPARES)"
    }
    set source [open $::env(ECO_SPARES)]
    set names [lmap line [split [string trim [read $source]] \n] { lindex $line 0 }]
    close $source
    set cells [get_cells -quiet $names]
    if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
        error "eco-paths: the used spares of $::env(ECO_SPARES) are not all in $flow_out/final.odb"
    }
    set kind "used spares"
} else {
    set cells [get_cells ${prefix}_cell_*]
    if {[llength $cells] == 0} {
        error "eco-paths: no cell named ${prefix}_cell_* in $flow_out/final.odb"
    }
    set kind "new cells"
}
set outputs [get_pins -of_objects $cells -filter "direction == output"]
set delay [dict get {setup max hold min} $check]
set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "eco-paths: no timed path through the $kind"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set line [format "eco-paths: func %s %s slack %.1f ps through %d %s, from %s to %s" $pvt $check $slack \
    [llength $cells] $kind [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
puts $line
set out [open $report w]
puts $out "ECO $prefix, func $check at $pvt, layout $flow_out/final.odb, extraction $spef"
puts $out $line
sta::with_output_to_variable text {
    report_checks -path_delay $delay -through $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
puts $out $text

# A metal-only ECO also names its paths from rpt_ready and into the reg_clk read data.
set worst $slack
if {$kind eq "used spares"} {
    set from_ready [find_timing_paths -path_delay $delay -from [get_ports rpt_ready] -through $outputs \
        -group_path_count 1 -sort_by_slack]
    if {[llength $from_ready]} {
        set ready_slack [get_property [lindex $from_ready 0] slack]
        set worst [expr {min($worst, $ready_slack)}]
        set line [format "eco-paths: func %s %s slack %.1f ps from rpt_ready through the used spares" $pvt $check $ready_slack]
    } else {
        set line "eco-paths: func $pvt $check no path from rpt_ready through the used spares"
    }
    puts $line
    puts $out $line

    set read_data {}
    foreach cell [get_cells -quiet u_regs.axi_rdata*] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend read_data $pin
            }
        }
    }
    if {[llength $read_data] == 0} {
        error "eco-paths: no read data register u_regs.axi_rdata* in $flow_out/final.odb"
    }
    set into_read [find_timing_paths -path_delay $delay -through $outputs -to $read_data -group_path_count 1 -sort_by_slack]
    if {[llength $into_read] == 0} {
        error "eco-paths: no path through the used spares into the reg_clk read data"
    }
    set read_path [lindex $into_read 0]
    set read_slack [get_property $read_path slack]
    set worst [expr {min($worst, $read_slack)}]
    set line [format "eco-paths: func %s %s slack %.1f ps through the used spares into the reg_clk read data, from %s to %s" \
        $pvt $check $read_slack [get_full_name [get_property $read_path startpoint]] \
        [get_full_name [get_property $read_path endpoint]]]
    puts $line
    puts $out $line
    sta::with_output_to_variable text {
        report_checks -path_delay $delay -through $outputs -to $read_data -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    }
    puts $out $text
}
close $out
if {$worst < 0} {
    error "eco-paths: negative slack through the $kind at $pvt"
}
