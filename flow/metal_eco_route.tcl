# Metal-only ECO, routing session: the touched nets routed around every other wire held in place

source [file dirname [info script]]/settings.tcl
set reports $flow_out/eco

# The router moves neighbours of the nets that it routes. In this scratch session, read from the
# patched DEF and thrown away afterwards, every net but the touched ones becomes special, with its
# wires as special wires, which the router neither moves nor routes.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $reports/patched.def

set block [ord::get_db_block]
set source [open $reports/touched.txt]
set touched [dict create]
foreach name [split [string trim [read $source]] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
        dict set touched $name 1
    }
}
close $source
if {[dict size $touched] == 0} {
    error "metal eco: no touched net to route"
}

# held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
}
puts [format "ECO hold: %d nets held, %d shapes as special wires, %d nets to route" \
    $held $shapes [dict size $touched]]

# routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt

detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

set source [open $reports/drc.rpt]
set violations [regexp -all -line {violation type} [read $source]]
close $source
puts "ECO route: $violations violations left by the router"

set unrouted {}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "metal eco: the router left [llength $unrouted] touched nets without wires: [lrange $unrouted 0 9]"
}

write_def $reports/routed.def
