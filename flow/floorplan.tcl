# Floorplan: outline, rows, macros and pins of lienz_scd

source [file dirname [info script]]/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $flow_out/synth.v
link_design lienz_scd
load_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The outline was fixed at RTL freeze (plan, section Floorplan), so a later netlist changes the
# utilization and not the die, the pins or the macro slots.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_height 0.27
set bank_height 33.6
set stack_floor [expr {2 * $bank_height + 2 * $row_height + $corridor_height + 2 * $row_height}]
if {$core_height < $stack_floor} {
    error "floorplan: core height $core_height um is below the bank stacks' $stack_floor um"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, start utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
# Data enter west, so the channel buffers stand near the west edge with their pins facing east.
# The path banks form two groups of up to four, two high, flush with the south edge, on both sides
# of the PE region. Both groups turn their pin edges towards that region, the west group mirrored.
# The columns of a group are parted by a channel for the pin escape of the outer column.
set channel_buffers {}
set banks {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeram7_128x64"} {
        lappend channel_buffers [$inst getName]
    } elseif {$master_name eq "fakeregfile_128x64" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        lappend banks [list $index [$inst getName]]
    }
}
set channel_buffers [lsort $channel_buffers]
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $channel_buffers] != 2 || [llength $banks] < 2 || [llength $banks] > 8} {
    error "floorplan: expected 2 channel buffers and 2 to 8 path banks, found\
        [llength $channel_buffers] and [llength $banks]"
}

set buffer_width 16.72
set buffer_height 21.6
set bank_width 8.36
set buffer_x [expr {$core_x0 + 16.0}]
set west_outer_x [expr {$buffer_x + $buffer_width + 12.0}]
set west_inner_x [expr {$west_outer_x + $bank_width + $bank_channel}]
set east_outer_x [expr {$core_x1 - 16.0 - $bank_width}]
set east_inner_x [expr {$east_outer_x - $bank_channel - $bank_width}]
set lower_y $core_y0
set upper_y [expr {$core_y0 + $bank_height + 2 * $row_height}]

# The SRAM pins are 24 nm squares on M4 with the macro's own supply bars 24 nm behind them. The
# router reaches them cleanly along M4 from outside, but a via dropped onto a pin from an M5 track
# that crosses it breaks the end-of-line rules against those bars. So each macro is moved, by less
# than one M5 pitch, until the nearest M5 track lies 4 nm outside its pin edge.
set m5_offset 0.012
set m5_pitch 0.048
proc clear_of_tracks {x width orientation} {
    global m5_offset m5_pitch
    set edge [expr {$orientation eq "MY" ? $x + $width : $x}]
    set outside [expr {$orientation eq "MY" ? 0.004 : -0.004}]
    set track [expr {$m5_offset + round(($edge + $outside - $m5_offset) / $m5_pitch) * $m5_pitch}]
    expr {$x + $track - $outside - $edge}
}

proc place_sram {name x y width orientation} {
    set x [clear_of_tracks $x $width $orientation]
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
}

set sram_y_step 0.048
proc on_m4_track {y} {
    global sram_y_step
    expr {ceil($y / $sram_y_step - 1e-6) * $sram_y_step}
}

place_sram [lindex $channel_buffers 1] $buffer_x [on_m4_track $lower_y] $buffer_width MY
place_sram [lindex $channel_buffers 0] $buffer_x [on_m4_track [expr {$lower_y + $buffer_height + 2 * $row_height}]] \
    $buffer_width MY

# The west group takes the first half of the banks, rounded up, and the east group the rest. A
# group fills the upper row first, outer before inner in the west and inner before outer in the
# east, so a group of three leaves its last lower slot to cells. A group of two keeps one row.
set west_count [expr {([llength $banks] + 1) / 2}]
set west_banks [lrange $banks 0 [expr {$west_count - 1}]]
set east_banks [lrange $banks $west_count end]
set west_slots [list [list $west_outer_x $upper_y] [list $west_inner_x $upper_y] \
    [list $west_outer_x $lower_y] [list $west_inner_x $lower_y]]
set east_slots [list [list $east_inner_x $upper_y] [list $east_outer_x $upper_y] \
    [list $east_inner_x $lower_y] [list $east_outer_x $lower_y]]
if {[llength $west_banks] <= 2} {
    set west_slots [lrange $west_slots 2 end]
}
if {[llength $east_banks] <= 2} {
    set east_slots [lrange $east_slots 2 end]
}
foreach name $west_banks slot [lrange $west_slots 0 [expr {[llength $west_banks] - 1}]] {
    lassign $slot x y
    place_sram $name $x [on_m4_track $y] $bank_width MY
}
foreach name $east_banks slot [lrange $east_slots 0 [expr {[llength $east_banks] - 1}]] {
    lassign $slot x y
    place_sram $name $x [on_m4_track $y] $bank_width R0
}

# halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
    }
}

# pins
# The bus enters and leaves in the upper part of the west and east edges, next to the north corridor.
set bus_y0 [expr {0.55 * $die_height}]
set bus_y1 [expr {$die_height - 1.0}]
set llr_y1 [expr {0.45 * $die_height}]
set west_bus [get_ports bus_in_*]
set west_llr [get_ports llr_*]
set east_bus [get_ports bus_out_*]
set south_ports [get_ports {rpt_* axi_* core_clk reg_clk core_rst_n reg_rst_n scan_*}]
set_io_pin_constraint -pin_names $west_bus -region [format "left:%.3f-%.3f" $bus_y0 $bus_y1]
set_io_pin_constraint -pin_names $west_llr -region [format "left:1.0-%.3f" $llr_y1]
set_io_pin_constraint -pin_names $east_bus -region [format "right:%.3f-%.3f" $bus_y0 $bus_y1]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
if {$pin_table eq ""} {
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
} else {
    # A drop-in variant puts every pin exactly where the release's layout has it, since the pin
    # placer would choose other slots for another netlist.
    set tech [ord::get_db_tech]
    set placed 0
    set table [open $pin_table]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "floorplan: pin $name on $layer_name of $pin_table has no port or layer"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $table
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
            if {[llength [$bterm getBPins]] != 1} {
                error "floorplan: port [$bterm getName] has [llength [$bterm getBPins]] pins from $pin_table"
            }
        }
    }
    puts "Floorplan: $placed of $signals signal pins placed from $pin_table"
}

# record of the outline for the floorplan check
set record [open $flow_out/floorplan.json w]
puts $record [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "core_utilization_target": %.2f,
 "die_aspect": %.2f, "macro_halo_um": %.2f, "edge_clearance_um": %.2f, "corridor_height_um": %.2f,
 "signal_layers": "%s", "clock_layers": "%s"}} \
    $cell_area $macro_area $core_utilization $die_aspect $macro_halo $edge_clearance \
    $corridor_height $signal_layers $clock_layers]
close $record

save_stage 1_floorplan
