# Global routing of the placed database for its congestion report; nothing is saved
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin congestion
flow_read_kit SS
flow_read_db $build_dir/3_place.odb
flow_read_sdc $sdc_func
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.3
global_route -allow_congestion -congestion_report_file $build_dir/reports/3_place_congestion.rpt
