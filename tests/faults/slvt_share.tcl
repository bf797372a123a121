# Deliberate test bug for make targets: two in five standard cells of the final layout take their
# SLVT twins, which puts the SLVT share over its bound.

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
read_db $flow_out/final.odb
set db [ord::get_db]
set cells 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    # Spare gates are dont_touch, and the database refuses to swap them.
    if {[$inst isDoNotTouch]} {
        continue
    }
    set name [$master getName]
    if {$cells % 5 > 1 || ![regexp {_[LR]$} $name]} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-2]_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "slvt_share: $swapped of $cells cells swapped to SLVT"
write_db $flow_out/final.odb
