# Settings shared by every layout stage of every variant

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/lienz_scd.sdc"}]

set_thread_count 8

# corners
# Setup closes at the slow corner and hold at both. The SRAMs have one typical view, which serves
# both corners under the larger derate of the constraints.
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# floorplan
set core_margin 1.08
set core_utilization 0.46
set die_aspect 2.0
set macro_halo 2.0
set edge_clearance 14.0
set corridor_height 16.0
set bank_channel 8.0
set pin_table ""
set spare_cells 0

# cells the layout may not use
# SLVT stays in the survivor-select cone unless slvt_outside_cone lets repair use it elsewhere.
# The platform's list bars every fractional-drive cell. Of those, the kit's delay cells HB1xp67 to
# HB4xp67 in LVT and RVT are freed for hold repair (hold_cells), which gets more delay per cell
# from them than from a chain of BUFx2. Clock gates stay at ICGx1 to ICGx3, whose clock pin loads the ungated
# tree with 2.27 fF against 6.17 fF for ICGx8DC; the tree stage buffers what a gate drives.
set slvt_outside_cone [expr {[info exists ::env(SLVT_OUTSIDE_CONE)] ? $::env(SLVT_OUTSIDE_CONE) : 0}]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASR*
    ICGx2p67DC_* ICGx4* ICGx5* ICGx6* ICGx8*}
set hold_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
if {!$slvt_outside_cone} {
    lappend dont_use_cells *_ASAP7_75t_SL
}

# hold
# One margin over the specification's hold uncertainty and derate, for every repair of hold. The
# last repair, in the post-route ECO stage, times extracted wires that read the fast corner's
# worst hold within 0.4 ps of sign-off's in release 1.2, so 3 ps covers that difference with room.
# The earlier repairs use it too, so that no stage pads what a later one would find met.
set hold_margin 3

# setup
# Repair keeps this much setup slack in hand at the slow corner, since with RVT free it would
# spend all spare slack on area and power. Sign-off must keep 25 ps at SS and reads about 10 ps
# more than the post-route estimate.
set setup_margin 25

# Options that only the place-and-route tool takes come from the hook file that LAYOUT_HOOKS names.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
set tap_cell TAPCELL_ASAP7_75t_L

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.60

# Inputs that only a set_max_delay bounds, so they start no clocked path.
set async_inputs {core_rst_n reg_rst_n}

proc load_timing {} {
    global platform sdc_file dont_use_cells
    # A constraint that names nothing only warns, so the stage stops on any warning here.
    sta::with_output_to_variable messages { read_sdc $sdc_file }
    puts -nonewline $messages
    if {[regexp {WARNING} $messages]} {
        error "constraints: $sdc_file gave warnings"
    }
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops drop analysis on the straps there.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $dont_use_cells
}

# Hold repair alone may use the delay cells. Elsewhere repair took them as the smallest buffers,
# port buffers among them, which then moved away from their pins.
proc repair_hold {setup_margin} {
    global hold_cells hold_margin hold_repair_options
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options
    set_dont_use $hold_cells
}

proc open_stage {stage} {
    global flow_out
    read_db $flow_out/$stage.odb
    load_timing
}

# A variant with another stage order names a stage's input and output database in the environment.
proc stage_name {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

proc save_stage {stage} {
    global flow_out
    write_db $flow_out/$stage.odb
    write_def $flow_out/$stage.def
}

# routing
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# variant
# The outline and what else differs between the variants sit in a file of each variant's own,
# read last so that it may change any setting above.
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "lienz_scd"}]
source [file dirname [info script]]/settings_$variant.tcl
