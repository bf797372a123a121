# scan_en in shift mode: its worst setup and hold on the final layout, at one corner a session,
# with the sign-off command's extraction of that corner
# Sign-off judges every path of the mode; this report only names scan_en's own worst paths, for
# the run record and the integration notes. It fails when scan_en reaches no timed endpoint, or
# when a slack is negative.

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set layout [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : "$flow_out/final.odb"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/lienz_scd.sdc"}]
set corner $::env(CORNER)
set spef $::env(SCAN_ENABLE_SPEF)
set report $::env(SCAN_ENABLE_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

if {![file exists $spef]} {
    error "scan-enable: no extraction $spef"
}
set check [dict get {slow setup fast hold} $corner]
set pvt [dict get {slow SS fast FF} $corner]

read_db $layout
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
set ::sdc_mode shift
sta::with_output_to_variable messages { read_sdc $sdc_file }
if {[regexp {WARNING} $messages]} {
    error "scan-enable: $sdc_file gave warnings:\n$messages"
}
set_propagated_clock [all_clocks]

set delay [dict get {setup max hold min} $check]
set out [open $report w]
puts $out "scan_en in shift, $check at $pvt, layout $layout, extraction $spef"
set status 0
foreach edge {rise fall} {
    # One path of each clock group, and the worst of them.
    set paths [find_timing_paths -path_delay $delay -${edge}_from [get_ports scan_en] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "scan-enable: scan_en ($edge) reaches no timed endpoint in shift"
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    set slack [expr {[get_property $path slack]}]
    set line [format "scan-enable: shift %s %s scan_en %s slack %.1f ps at %s (%s)" $pvt $check $edge $slack \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path endpoint_clock]]]
    puts $line
    puts $out $line
    sta::with_output_to_variable text {
        report_checks -path_delay $delay -${edge}_from [get_ports scan_en] -to [get_property $path endpoint] \
            -format full_clock_expanded -fields {slew cap} -digits 1
    }
    puts $out $text
    if {$slack < 0} {
        set status 1
    }
}
close $out
if {$status} {
    error "scan-enable: negative slack from scan_en in shift at $pvt"
}
