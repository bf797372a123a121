# Metal-only ECO, first session: the patch's connections on the start database

source [file dirname [info script]]/settings.tcl
read_db $flow_out/start.odb

set block [ord::get_db_block]
set reports $flow_out/eco
set spare_pattern spare_*

# Instance names from the netlist carry their brackets bare, and the database may hold them escaped.
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "metal eco: no instance $name"
    }
    return $inst
}

proc find_pin {name pin {bit ""}} {
    set inst [find_instance $name]
    set terminal [expr {$bit eq "" ? $pin : "$pin\[$bit\]"}]
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL"} {
        error "metal eco: no pin $terminal on $name"
    }
    return $iterm
}

proc source_net {words} {
    set block [ord::get_db_block]
    lassign $words kind name
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        port {
            set bterm [$block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        pin {
            set net [[find_pin {*}[lrange $words 1 end]] getNet]
        }
        default {
            error "metal eco: unknown source $words"
        }
    }
    if {$net eq "NULL"} {
        error "metal eco: source $words has no net"
    }
    if {[$net isSpecial]} {
        error "metal eco: source $words is the supply net [$net getName]"
    }
    return $net
}

# start state
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}
set before [cell_state]

# The spares and their tie nets are dont_touch, which refuses any change of their pins. It is lifted
# for the patch and set again on the final database.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept [list inst [$inst getName]]
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept [list net [$net getName]]
        $net setDoNotTouch 0
    }
}

# patch
# The patch writer's lines and then those of any spare-buffer repair. A metal-only change keeps
# every cell, so cell and remove lines stop the stage.
set lines {}
foreach patch_file [list $reports/patch.txt $reports/repair.txt] {
    if {![file exists $patch_file]} {
        continue
    }
    set source [open $patch_file]
    lappend lines {*}[split [read $source] \n]
    close $source
}

set touched [dict create]
set spares [dict create]
set reconnected 0
set new_nets 0

proc use_instance {name} {
    global spares spare_pattern
    set inst [find_instance $name]
    if {[string match $spare_pattern [$inst getName]]} {
        dict set spares [$inst getName] [[$inst getMaster] getName]
    }
}

foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "metal eco: net $name already exists"
            }
            odb::dbNet_create $block $name
            incr new_nets
        }
        connect -
        rewire {
            set words [lrange $words 1 end]
            set split [lsearch -start 2 -regexp $words {^(net|port|pin)$}]
            if {$split < 0} {
                error "metal eco: no source in: $line"
            }
            use_instance [lindex $words 0]
            set iterm [find_pin {*}[lrange $words 0 [expr {$split - 1}]]]
            set net [source_net [lrange $words $split end]]
            set old [$iterm getNet]
            if {$old eq $net} {
                continue
            }
            if {$old ne "NULL"} {
                if {[$old isSpecial]} {
                    error "metal eco: [lindex $words 0] [lindex $words 1] sits on the supply net [$old getName]"
                }
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] 1
            incr reconnected
        }
        cell -
        remove {
            error "metal eco: a metal-only change adds and removes no cell: $line"
        }
        default {
            error "metal eco: unknown patch line: $line"
        }
    }
}
if {$reconnected == 0} {
    error "metal eco: the patch connects nothing"
}

# A net that lost every pin goes, and its wires with it. It stays on the list of touched nets.
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}

# A touched net with loads keeps a driver, so that no spare output takes a net, a scan chain's
# among them, from under its loads.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads > 0 && $drivers != 1} {
        error "metal eco: net $name has $drivers drivers for its $loads loads after the patch"
    }
}

# cells
if {[cell_state] ne $before} {
    error "metal eco: the patch changed a cell"
}

# Touched nets lose their wires here, and the routing session lays them again.
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# lists for the later sessions
proc write_list {path items} {
    set sink [open $path w]
    foreach item $items {
        puts $sink $item
    }
    close $sink
}
write_list $reports/touched.txt [lsort [dict keys $touched]]
write_list $reports/spares.txt [lmap {name master} $spares { list $name $master }]
write_list $reports/dont_touch.txt $kept

write_def $reports/patched.def
puts [format "ECO patch: %d pins reconnected, %d new nets, %d nets removed, %d nets touched, %d spares used" \
    $reconnected $new_nets $nets_removed [dict size $touched] [dict size $spares]]
