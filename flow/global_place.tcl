# Timing-driven global placement of the stitched netlist

source [file dirname [info script]]/settings.tcl
open_stage [stage_name STAGE_INPUT 5_2_scan_stitch]

# Every port that switches gets its own buffer at the edge.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Input buffers are held at their pins through placement. Left free, the placer drew some of the
# bus entry's up to 70 um along the corridor toward their loads, and the hand-off model writer
# takes that whole pin wire at its delay for an ideal edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set held {}
foreach bterm [$block getBTerms] {
    set iterms [[$bterm getNet] getITerms]
    if {[$bterm getIoType] ne "INPUT" || [llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match input* [$inst getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend held $inst
}

global_placement -timing_driven -incremental -density $place_density

foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "Port buffers: [llength $held] input buffers held at their pins"

save_stage [stage_name STAGE_OUTPUT 5_3_global_place]
