# Design repair, detailed placement and the timing and congestion reports of placement

source [file dirname [info script]]/settings.tcl
open_stage [stage_name STAGE_INPUT 5_3_global_place]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

save_stage 6_detail_place

# reports
estimate_parasitics -placement
set reports $flow_out/6_detail_place
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports.hold.rpt
report_tns -digits 1 > $reports.tns.rpt
report_wns -digits 1 > $reports.wns.rpt
report_worst_slack -max -digits 1 >> $reports.wns.rpt
report_worst_slack -min -digits 1 >> $reports.wns.rpt
report_design_area > $reports.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt

# congestion estimate
global_route -allow_congestion -congestion_report_file $reports.congestion.rpt -verbose

# flow checks
# Every endpoint must be timed, except those reached only from the asynchronous inputs.
sta::with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set untimed {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set starts [get_fanin -to [get_pins $name] -startpoints_only]
    set outside {}
    foreach start $starts {
        if {[get_full_name $start] ni $async_inputs} {
            lappend outside $start
        }
    }
    if {[llength $starts] == 0 || [llength $outside]} {
        lappend untimed $name
    }
}

# Every supply pin must sit on its net.
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# SLVT stays under the specification's 28% of cells.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]

puts [format "Flow checks: %d untimed endpoints, %d floating supply pins, SLVT %d of %d cells (%.1f%%)" \
    [llength $untimed] [llength $floating] $slvt $cells $slvt_share]
if {[llength $untimed] || [llength $floating] || $slvt_share >= 28.0} {
    error "flow checks failed: [lrange $untimed 0 9] [lrange $floating 0 9]"
}
