# Scan chains, stitched by location

source [file dirname [info script]]/settings.tcl
open_stage [stage_name STAGE_INPUT 5_1_place_initial]

set block [ord::get_db_block]

# Chains 0 to 13 shift core_clk flops and chains 14 and 15 those of reg_clk, as the constraints
# assume. The register file holds about an eighth of the flops, so two chains keep the lengths even.
set core_chains 14
set reg_chains {14 15}

# Follows a clock net back through clock gates and buffers to the port that drives it.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match ICG* $master_name]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|CKBUF|HB)} $master_name]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc position {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Orders a set of flops up the west half of their stripe and down the east half, so a chain starts
# and ends near the south edge, where the scan pins are.
proc snake {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[position $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

# flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    switch -- $clock {
        core_clk { lappend core_flops $inst }
        reg_clk { lappend reg_flops $inst }
        default { error "scan stitch: [$inst getName] is clocked from '$clock'" }
    }
}

# chains
# Each domain's flops are cut into vertical stripes of equal count, one a chain, and the stripes
# take their domain's scan ports in the order in which those pins lie along the south edge.
proc stripes {flops count} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[position $inst] }]]
    set total [llength $by_x]
    set result {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {($k * $total) / $count}]
        set last [expr {(($k + 1) * $total) / $count - 1}]
        lappend result [snake [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
    }
    return $result
}

proc ports_by_x {block indices} {
    set ports [lmap i $indices { list $i [[[$block findBTerm "scan_in\[$i\]"] getBBox] xMin] }]
    lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }
}

set core_indices {}
for {set i 0} {$i < $core_chains} {incr i} {
    lappend core_indices $i
}
set chains {}
foreach index [ports_by_x $block $core_indices] flops [stripes $core_flops $core_chains] {
    dict set chains $index [list core_clk $flops]
}
foreach index [ports_by_x $block $reg_chains] flops [stripes $reg_flops [llength $reg_chains]] {
    dict set chains $index [list reg_clk $flops]
}

# A chain never ends on the first stage of a reset synchronizer, whose input is asynchronous.
proc fix_chain_end {flops} {
    set count [llength $flops]
    if {$count >= 2 && [string match *rst_sync.stage1_q* [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    return $flops
}

# Output ports that synthesis tied low lose their tie and its buffers before the chain drives them.
proc release_port {bterm} {
    set old [$bterm getNet]
    if {$old eq "NULL"} {
        return
    }
    $bterm disconnect
    set nets [list $old]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        foreach inst $drivers {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    return $net
}

# A port buffer at its pin between a chain and its scan port. For an input the port keeps its net
# and the buffer drives a new one; for an output the buffer drives the port's new net.
proc port_buffer {block bterm net name {driven ""}} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    if {$driven eq ""} {
        set driven [odb::dbNet_create $block "${name}_net"]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $driven
}

set record [open $flow_out/scan_chains.txt w]
puts $record "chain clock length first last"
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock flops
    set flops [fix_chain_end $flops]
    set net [port_net $block "scan_in\[$index\]"]
    if {$spare_cells} {
        # As at the chain's end, placement has buffered the ports already, so the chain's input
        # gets its port buffer here, at its pin.
        set net [port_buffer $block [$block findBTerm "scan_in\[$index\]"] $net "input_scan_in_$index"]
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $net
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    release_port $out
    if {$spare_cells} {
        # Here placement has buffered the ports already, so the chain's end gets its own port buffer.
        set port_side [odb::dbNet_create $block [$out getName]]
        port_buffer $block $out $net "output_scan_out_$index" $port_side
        set net $port_side
    }
    $out connect $net
    if {[llength $flops]} {
        puts $record "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    } else {
        puts $record "$index $clock 0 - -"
    }
}
close $record

global_connect

save_stage [stage_name STAGE_OUTPUT 5_2_scan_stitch]
