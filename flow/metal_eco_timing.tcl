# Metal-only ECO, timing session of one corner: setup at the slow corner or hold at the fast one
# through the used spares, on extracted wires, and spare buffers for the paths that fail

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/lienz_scd.sdc"}]
set corner $::env(CORNER)
set prefix $::env(ECO_PREFIX)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set reports $flow_out/eco

set check [dict get {slow setup fast hold} $corner]
set pvt [dict get {slow SS fast FF} $corner]
set delay [dict get {setup max hold min} $check]

# With both corners loaded, a generated clock's latency mixes them, so each corner has a session.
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

set ::clock_tree_built 1
set ::sdc_mode func
# reg_clk is divided from core_clk outside the block, so no path joins the two ports, and the timer
# says so on a layout with a clock tree (STA-1062). Any other warning stops the session.
sta::with_output_to_variable messages { read_sdc $sdc_file }
set other [lsearch -all -inline -regexp [split $messages \n] {WARNING (?!STA-1062\] generated clock reg_clk )}]
if {[llength $other]} {
    error "metal eco: $sdc_file gave warnings:\n[join $other \n]"
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$pvt.spef
read_spef $reports/$pvt.spef

# used spares
set block [ord::get_db_block]
set used [dict create]
set source [open $reports/spares.txt]
foreach line [split [string trim [read $source]] \n] {
    if {$line ne ""} {
        dict set used [lindex $line 0] 1
    }
}
close $source
if {[dict size $used] == 0} {
    error "metal eco: the patch uses no spare cell"
}
set outputs [get_pins -of_objects [get_cells [dict keys $used]] -filter "direction == output"]

set worst [expr {[sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e12}]
set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "metal eco: no timed path through the used spares"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
puts [format "ECO timing: func %s %s slack %.1f ps through %d used spares, from %s to %s, worst %s %.1f ps" \
    $pvt $check $slack [dict size $used] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $check $worst]
sta::with_output_to_variable text {
    report_checks -path_delay $delay -through $outputs -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
set sink [open $reports/timing_$corner.rpt w]
puts $sink "Round $round, func $check at $pvt through the used spares, on extracted wires"
puts $sink $text
close $sink

# A round whose spare buffers left the worst slack no better than before ends the repair, since more
# buffers will not mend a path that is too long in logic.
set slack_file $reports/slack_$corner.txt
if {$slack < 0 && [file exists $slack_file]} {
    set source [open $slack_file]
    set previous [string trim [read $source]]
    close $source
    if {$slack <= $previous} {
        error [format "metal eco: spare buffers left the %s slack at %.1f ps (%.1f ps before them)" \
            $check $slack $previous]
    }
}
set sink [open $slack_file w]
puts $sink $slack
close $sink

# spare buffers for failing paths
# A failing hold path gets the free spare buffer nearest its endpoint, in front of that pin alone. A
# failing setup path gets the free spare buffer nearest the last used spare on it, which then
# drives that buffer alone, and the buffer takes the spare's loads over the long wire.
set spare_pattern spare_*
set spare_buffer BUF*
# A spare buffer farther than this from the pin it serves adds more wire than it cures (um).
set repair_reach 40.0
set dbu [$block getDbUnitsPerMicron]

proc free_buffers {} {
    global spare_pattern spare_buffer used
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $spare_pattern $name] || [dict exists $used $name]
            || ![string match $spare_buffer [[$inst getMaster] getName]]} {
            continue
        }
        set open 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                set open 0
            }
        }
        if {$open} {
            lappend free $inst
        }
    }
    return $free
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal])
            || ($direction eq "output" && [$iterm isOutputSignal])} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "metal eco: [$inst getName] has no $direction pin"
}

# A buffer that the other corner's session of this round took is not free, and a pin that it
# rewired waits for the next round.
set rewired [dict create]
foreach other [glob -nocomplain $reports/repair_*.txt] {
    set source [open $other]
    foreach line [split [read $source] \n] {
        if {[regexp {^connect (\S+) } $line - name]} {
            dict set used $name 1
        }
        if {[regexp {^rewire (\S+) (\S+) net } $line - name pin]} {
            dict set rewired "$name/$pin" 1
        }
    }
    close $source
}

set lines {}
set repaired [dict create]
set free [free_buffers]
foreach path $paths {
    if {[get_property $path slack] >= 0} {
        break
    }
    set endpoint [get_property $path endpoint]
    if {$check eq "hold"} {
        if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
            error "metal eco: hold fails at the port [get_full_name $endpoint], where no spare buffer goes"
        }
        set anchor [get_cells -of_objects $endpoint]
        set net [get_nets -of_objects $endpoint]
        set loads [list $endpoint]
    } else {
        set last ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            if {[dict exists $used [get_full_name [get_cells -of_objects $pin]]]} {
                set last $pin
            }
        }
        set anchor [get_cells -of_objects $last]
        set net [get_nets -of_objects $last]
        set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    set net_name [get_full_name $net]
    set waiting 0
    foreach load $loads {
        if {[dict exists $rewired [get_full_name $load]]} {
            set waiting 1
        }
    }
    if {$waiting || [dict exists $repaired $net_name]} {
        continue
    }
    dict set repaired $net_name 1

    set anchor_inst [$block findInst [get_full_name $anchor]]
    lassign [$anchor_inst getLocation] anchor_x anchor_y
    set nearest ""
    foreach inst $free {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq "" || $nearest_distance > $repair_reach * $dbu} {
        error "metal eco: no free spare buffer within $repair_reach um of the $check path to [get_full_name $endpoint]"
    }
    set free [lsearch -all -inline -not -exact $free $nearest]

    set buffer [$nearest getName]
    set new_net ${prefix}_${check}_${round}_[dict size $repaired]
    lappend lines [format "# %s at %s, slack %.1f ps to %s" $check $pvt [get_property $path slack] \
        [get_full_name $endpoint]]
    lappend lines "net $new_net" "rewire $buffer [signal_pin $nearest input] net $net_name" \
        "connect $buffer [signal_pin $nearest output] net $new_net"
    foreach load $loads {
        set load_cell [get_full_name [get_cells -of_objects $load]]
        lappend lines "rewire $load_cell [get_property $load lib_pin_name] net $new_net"
    }
    puts [format "ECO timing: %s at %s %.1f ps to %s, spare buffer %s %.1f um from %s" $check $pvt \
        [get_property $path slack] [get_full_name $endpoint] $buffer [expr {double($nearest_distance) / $dbu}] \
        [get_full_name $anchor]]
}

set sink [open $reports/repair_$corner.txt w]
foreach line $lines {
    puts $sink $line
}
close $sink
