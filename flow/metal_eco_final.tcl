# Metal-only ECO, final session: the final database from the spliced DEF

source [file dirname [info script]]/settings.tcl
set reports $flow_out/eco

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $reports/spliced.def
set block [ord::get_db_block]

# dont_touch of the start database
set source [open $reports/dont_touch.txt]
set kept 0
foreach line [split [string trim [read $source]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "metal eco: dont_touch $kind $name is not in the final layout"
    }
    $object setDoNotTouch 1
    incr kept
}
close $source
puts "ECO final: dont_touch set again on $kept objects"

# checks
# The kit's technology LEF carries no antenna rules, so this check has nothing to find.
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc_final.rpt
set source [open $reports/drc_final.rpt]
set violations [regexp -all -line {violation type} [read $source]]
close $source
check_placement -verbose

write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog $flow_out/final.v
puts "ECO final: $violations DRC violations over the layout, $antenna_violations antenna violations"
