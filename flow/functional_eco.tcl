# Functional ECO on a frozen routed layout: the patch of flow/eco_patch.py, placed among locked
# cells and routed incrementally

source [file dirname [info script]]/settings.tcl
read_db $flow_out/start.odb
load_timing
set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $sdc_file }
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# Instance names from the netlist carry their brackets bare, and the database may hold them escaped.
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_pin {name pin {bit ""}} {
    set inst [find_instance $name]
    set terminal [expr {$bit eq "" ? $pin : "$pin\[$bit\]"}]
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL"} {
        error "eco: no pin $terminal on $name"
    }
    return $iterm
}

proc timing_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "ECO %s: %-4s setup %7.1f ps  hold %6.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary before

# start state
set before [dict create]
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} {
        lappend fillers [list [$inst getName] $master [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
        continue
    }
    dict set before [$inst getName] [list $master [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# patch
# Each line adds a cell or a net, connects a pin, moves an endpoint to its new cone, or removes a
# gate that the old cone leaves without a load.
set patch_file $flow_out/eco/patch.txt
set source [open $patch_file]
set lines [split [read $source] \n]
close $source

proc source_net {words} {
    set block [ord::get_db_block]
    switch [lindex $words 0] {
        net { return [$block findNet [lindex $words 1]] }
        port { return [[$block findBTerm [lindex $words 1]] getNet] }
        pin { return [[find_pin {*}[lrange $words 1 end]] getNet] }
    }
    error "eco: unknown source $words"
}

set added {}
set removed {}
set endpoints {}
set touched [dict create]
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [split $line]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "eco: cannot create $name of $master"
            }
            lappend added $inst
        }
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        connect {
            set inst [$block findInst [lindex $words 1]]
            set net [source_net [lrange $words 3 end]]
            [$inst findITerm [lindex $words 2]] connect $net
            dict set touched [$net getName] 1
        }
        rewire {
            set words [lrange $words 1 end]
            set split [lsearch -start 2 -regexp $words {^(net|port|pin)$}]
            set iterm [find_pin {*}[lrange $words 0 [expr {$split - 1}]]]
            set net [source_net [lrange $words $split end]]
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect $net
            dict set touched [$net getName] 1
            lappend endpoints $iterm
        }
        remove {
            set inst [find_instance [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        default {
            error "eco: unknown patch line: $line"
        }
    }
}

# nets that lost every pin
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr nets_removed
    }
}
puts [format "ECO patch: %d cells added, %d removed, %d endpoints rewired, %d nets removed" \
    [llength $added] [llength $removed] [llength $endpoints] $nets_removed]

# placement
# A new cell starts at the mean of the cells on its nets, once from the unchanged cells alone and
# again with the other new cells placed, then legalization moves only the new cells.
foreach round {1 2} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ($round == 1 && $neighbour in $added)} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
    }
}

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

# fillers
# The start's fillers go back wherever no new cell stands, and new ones fill what is left.
set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fillers_removed {}
foreach filler $fillers {
    lassign $filler name master orient location status
    set master_object [$db findMaster $master]
    lassign $location x y
    set x1 [expr {$x + [$master_object getWidth]}]
    set y1 [expr {$y + [$master_object getHeight]}]
    set clash 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
            set clash 1
            break
        }
    }
    if {$clash} {
        lappend fillers_removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
filler_placement -prefix ${prefix}_filler_ $filler_cells
set fillers_added 0
foreach inst [$block getInsts] {
    if {[string match ${prefix}_filler_* [$inst getName]]} {
        incr fillers_added
    }
}
global_connect
puts [format "ECO placement: %d start cells moved, %d fillers taken out (%s), %d new fillers" \
    $moved [llength $fillers_removed] [join $fillers_removed " "] $fillers_added]

# routing
# Every net whose pins changed loses its wires, and the router lays them again around the rest.
dict for {name -} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "ECO routing: %d nets to route again" [dict size $touched]]
global_route -end_incremental -congestion_report_file $flow_out/eco/congestion.rpt

detailed_route -output_drc $flow_out/eco/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# The kit's technology LEF carries no antenna rules, so this check finds nothing to repair.
check_antennas -report_file $flow_out/eco/antenna.rpt
check_placement -verbose

write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog $flow_out/final.v

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary after
set reports $flow_out/eco
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${prefix}_cell_*] -filter "direction == output"] \
    -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/patch.setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells ${prefix}_cell_*] -filter "direction == output"] \
    -group_path_count 3 -digits 1 > $reports/patch.hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt
foreach kind {setup hold} {
    set text [exec cat $reports/patch.$kind.rpt]
    regexp {([-0-9.]+)\s+slack} $text - slack
    puts "ECO patch paths: worst $kind slack $slack ps"
}
