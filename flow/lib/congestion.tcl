# Global routing of the clock stage's database for its congestion report;
# nothing is saved. Cleaning up the overflow fully took over half an hour, so
# two rip-up rounds show where it is.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin congestion
flow_read_kit SS
flow_read_db $build_dir/4_cts.odb
flow_read_sdc $sdc_func
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $grade_dir/clock_layers.tcl
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.3
global_route -allow_congestion -verbose -congestion_iterations 2 -congestion_report_file $build_dir/reports/4_cts_congestion.rpt
