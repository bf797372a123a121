# Clock insertion delay at one corner, or utilization and cell mix, of a layout

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set layout [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "$flow_out/final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set work [expr {[info exists ::env(TARGETS_OUT)] ? $::env(TARGETS_OUT) : $flow_out}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/lienz_scd.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc number {value what} {
    if {![string is double -strict $value]} {
        error "targets: $what cannot be read ('$value')"
    }
    return $value
}

read_db $layout
set block [ord::get_db_block]

# utilization and cell mix
if {$corner eq ""} {
    set slvt_limit 0.28

    # Area over the core of every placed instance but the fillers, as the floorplan counts it.
    set area 0.0
    set cells 0
    set slvt 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type ne "CORE_SPACER"} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        switch -- $type {
            BLOCK { incr macros }
            CORE - CORE_TIEHIGH - CORE_TIELOW {
                incr cells
                incr slvt [string match *_SL [$master getName]]
            }
        }
    }
    set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set core [$block getCoreArea]
    set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
    if {$cells == 0} {
        error "targets: $layout holds no cells"
    }
    set slvt_share [expr {double($slvt) / $cells}]

    puts [format "Targets: %s utilization %.1f%%, cells %d, macros %d, SLVT %d (%.1f%%, limit %.0f%%)" \
        [file rootname [file tail $layout]] [expr {100 * [number $utilization utilization]}] \
        $cells $macros $slvt [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
    if {$slvt_share > $slvt_limit} {
        error [format "targets: SLVT share %.1f%% is over the limit of %.0f%%" \
            [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
    }

    # spare cells
    # Counted apart: cells, area against the standard cells', kinds, threshold voltage and the spare
    # flops by clock. A gate is in use once its output drives a net, a flop once its D leaves the tie.
    set wanted [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""}]
    set area_limit 0.02
    set cell_area 0.0
    set spares {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
        if {[regexp {^spare_c\d+_(\w+)$} [$inst getName] -> kind]} {
            lappend spares [list $inst [regsub {^ff\d+$} $kind ff]]
        }
    }
    if {!$wanted} {
        if {[llength $spares]} {
            error "targets: [llength $spares] spare cells in a layout that should have none"
        }
        exit
    }
    if {![llength $spares]} {
        error "targets: no spare cells in $layout"
    }
    set spare_area 0.0
    set kinds [dict create]
    set thresholds [dict create]
    set clocks [dict create]
    set used 0
    foreach entry $spares {
        lassign $entry inst kind
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        dict incr kinds $kind
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
        dict incr thresholds [dict get {L LVT R RVT SL SLVT} $flavour]
        if {$kind eq "ff"} {
            set net [[$inst findITerm CLK] getNet]
            set clock ""
            while {$net ne "NULL" && $clock eq ""} {
                foreach bterm [$net getBTerms] {
                    set clock [$bterm getName]
                }
                set driver "NULL"
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$clock ne "" || $driver eq "NULL"} {
                    break
                }
                set driver_master [[$driver getMaster] getName]
                set input [expr {[string match ICG* $driver_master] ? "CLK" : "A"}]
                set net [[$driver findITerm $input] getNet]
            }
            dict incr clocks [expr {$clock eq "" ? "unclocked" : $clock}]
            if {![string match spare_* [[[$inst findITerm D] getNet] getName]]} {
                incr used
            }
        } elseif {$kind ne "tie"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    incr used
                }
            }
        }
    }
    set area_share [expr {$spare_area / $cell_area}]
    puts [format "Targets: spares %d cells (%.2f%% of cells), %.1f um2 (%.2f%% of cell area, limit %.0f%%), %s; %s; flops %s; %d in use" \
        [llength $spares] [expr {100.0 * [llength $spares] / $cells}] [expr {$spare_area / $dbu_area}] \
        [expr {100 * $area_share}] [expr {100 * $area_limit}] \
        [join [lmap {name count} $kinds { format "%s %d" $name $count }] ", "] \
        [join [lmap {name count} $thresholds { format "%s %d" $name $count }] ", "] \
        [join [lmap {name count} $clocks { format "%s %d" $name $count }] ", "] $used]
    if {$area_share > $area_limit} {
        error [format "targets: spare cells take %.2f%% of the cell area, over %.0f%%" [expr {100 * $area_share}] \
            [expr {100 * $area_limit}]]
    }
    if {[dict exists $clocks unclocked]} {
        error "targets: [dict get $clocks unclocked] spare flops trace to no clock port"
    }
    exit
}

# libraries of one corner
# The SRAMs have a typical view only, which serves every corner.
set pvt [dict get {slow SS typical TT fast FF} $corner]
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

read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Timing sees extracted wires only once they are read back as SPEF.
set spef $work/$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# insertion delay
# Latency is the late arrival of the rising clock edge at each sink, derates included.
proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]
}

foreach clock {core_clk reg_clk} {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [get_full_name $pin]
        set latency [number [get_property $pin arrival_max_rise] "latency at $name"]
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend memories $latency
        } else {
            lappend registers $latency
        }
    }
    if {![llength $registers]} {
        error "targets: $clock reaches no registers"
    }
    lassign [summary $registers] low mean high
    set line [format "Targets: %s %s registers %d latency min %.1f mean %.1f max %.1f ps" \
        $clock $corner [llength $registers] $low $mean $high]
    set sinks $registers
    if {[llength $memories]} {
        lassign [summary $memories] low mean high
        append line [format ", SRAMs %d latency min %.1f mean %.1f max %.1f ps" \
            [llength $memories] $low $mean $high]
        set sinks [concat $registers $memories]
    }
    lassign [summary $sinks] low mean high
    puts [format "%s, skew %.1f ps" $line [expr {$high - $low}]]
}
