# Settings shared by every layout stage of both variants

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
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# variant
# The outline and what else differs between the release and the derivative sit in a file of
# each variant's own.
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "lienz_scd"}]
source [file dirname [info script]]/settings_$variant.tcl

# floorplan
set core_margin 1.08
set core_utilization 0.46
set die_aspect 2.0
set macro_halo 2.0
set edge_clearance 14.0
set corridor_height 16.0
set bank_channel 8.0

# cells the layout may not use
# SLVT stays in the survivor-select cone unless slvt_outside_cone lets repair use it elsewhere.
set slvt_outside_cone [expr {[info exists ::env(SLVT_OUTSIDE_CONE)] ? $::env(SLVT_OUTSIDE_CONE) : 0}]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASR*}
if {!$slvt_outside_cone} {
    lappend dont_use_cells *_ASAP7_75t_SL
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

proc open_stage {stage} {
    global flow_out
    read_db $flow_out/$stage.odb
    load_timing
}

proc save_stage {stage} {
    global flow_out
    write_db $flow_out/$stage.odb
    write_def $flow_out/$stage.def
}

# routing
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
