# Clock tree of a placed layout without repair, as release 1.2's tree stage built it

source [file dirname [info script]]/../../flow/settings.tcl
open_stage 6_detail_place

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement

set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $sdc_file }
write_db $flow_out/7_cts_only.odb
report_clock_latency > $flow_out/cts_only.latency.rpt
