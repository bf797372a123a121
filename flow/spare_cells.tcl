# Spare cells in clusters over the core, for later metal-only changes

source [file dirname [info script]]/settings.tcl
open_stage [stage_name STAGE_INPUT 5_2_global_place]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set corridor_y0 [expr {$core_y1 - $corridor_height}]

# keep-outs
# A cluster stays out of the bus corridor and keeps its reach clear of every macro and its halo.
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list \
            [expr {[$box xMin] / double($dbu) - $macro_halo - $spare_reach}] \
            [expr {[$box yMin] / double($dbu) - $macro_halo - $spare_reach}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo + $spare_reach}] \
            [expr {[$box yMax] / double($dbu) + $macro_halo + $spare_reach}]]
    }
}

proc allowed {x y} {
    global keep_outs core_x0 core_y0 core_x1 corridor_y0 spare_reach
    if {$x < $core_x0 + $spare_reach || $x > $core_x1 - $spare_reach
        || $y < $core_y0 + $spare_reach || $y > $corridor_y0 - $spare_reach} {
        return 0
    }
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# unit centres
# The register and report logic keeps its hierarchy in register names, so a unit's centre is the
# mean place of its flops after global placement.
proc unit_centre {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "spare cells: no register matches $pattern"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
}

# cluster sites
# A regular grid below the corridor, then extra clusters around the units where a fix most likely
# lands. Each site is {x y threshold flops}, flops being the clocks of its spare flops.
set sites {}
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
        set y [expr {$core_y0 + ($row + 0.5) * ($corridor_y0 - $core_y0) / $rows}]
        # A site in a keep-out moves to the nearest free point within half a pitch.
        set best {}
        set reach [expr {min(($core_x1 - $core_x0) / $columns, ($corridor_y0 - $core_y0) / $rows) / 2}]
        for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + 1.0}]} {
            for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + 1.0}]} {
                set distance [expr {abs($dx) + abs($dy)}]
                if {[allowed [expr {$x + $dx}] [expr {$y + $dy}]] && ($best eq "" || $distance < [lindex $best 0])} {
                    set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
        if {$best ne ""} {
            lappend sites [list [lindex $best 1] [lindex $best 2] L core_clk]
        }
    }
}
foreach {pattern offsets threshold flops} $spare_units {
    lassign [unit_centre $pattern] centre_x centre_y
    foreach {dx dy} $offsets {
        set x [expr {$centre_x + $dx}]
        set y [expr {$centre_y + $dy}]
        if {![allowed $x $y]} {
            error "spare cells: site ($x, $y) near $pattern lies in a keep-out"
        }
        lappend sites [list $x $y $threshold $flops]
    }
}

# Grid sites inside the selection cone's box get SLVT, as the cone closes only in SLVT.
lassign [unit_centre $spare_slvt_unit] slvt_x slvt_y
set placed_sites {}
foreach site $sites {
    lassign $site x y threshold flops
    if {abs($x - $slvt_x) <= $spare_slvt_reach && abs($y - $slvt_y) <= $spare_slvt_reach} {
        set threshold SL
    }
    lappend placed_sites [list $x $y $threshold $flops]
}

# clusters
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create]
foreach clock {core_clk reg_clk} {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set site_height [expr {round(0.27 * $dbu)}]
set index 0
set counts [dict create]
foreach site $placed_sites {
    lassign $site x y threshold flops
    set cluster [format c%02d $index]
    incr index

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$threshold] spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1

    set members [list $tie]
    foreach {kind master} $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$threshold] spare_${cluster}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
        lappend members $inst
        dict incr counts $kind
    }

    # Spare flops stay free of dont_touch, so that the tree builder takes them as sinks.
    set flop_index 0
    foreach clock $flops {
        set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$threshold] spare_${cluster}_ff$flop_index]
        incr flop_index
        [$flop findITerm D] connect $low
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect [dict get $clock_nets $clock]
        lappend members $flop
        dict incr counts "flop $clock"
    }
    $low setDoNotTouch 1

    # one row of cells centred on the site; detailed placement legalizes them
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {round($x * $dbu) - $width / 2}]
    set bottom [expr {round($y * $dbu) / $site_height * $site_height}]
    foreach inst $members {
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
}

global_connect

set area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }
}
puts [format "Spare cells: %d clusters, %d cells, %.1f um2, %s" $index $cells $area \
    [join [lmap {name count} $counts { format "%s %d" $name $count }] ", "]]

save_stage [stage_name STAGE_OUTPUT 5_3_spare_cells]
