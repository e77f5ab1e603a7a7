# Clock stage: trees, port budgets from the built tree, timing repair
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin cts

flow_read_kit $corners
flow_read_db $build_dir/3_place.odb
flow_read_sdc $sdc_func
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

source flow/rtt/clock.tcl

# Scan chains in the order of the leaf cells
source flow/lib/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
flow_read_sdc $sdc_func
# Hold buffers and moved cells left data slews up to 155 ps on wide enables
repair_design -slew_margin 10 -cap_margin 10
# A 10 ps hold margin beside the 10 ps of uncertainty. The route stage
# repairs hold to 8 ps on global-route parasitics, and on signoff-19's
# databases global routing read the FF hold slack of the endpoints within
# 25 ps at this stage 0.7 ps better in the median and no more than 2.6 ps
# worse for 99 in 100 of them (extraction: 0.4 better, 8.8 worse). With 15
# ps this stage put 7,531 hold buffers in, most of them on scan shifts that
# sign-off passes, with 10 ps 5,042 and the route stage 1,310 more
# (trial-9). Below 8 ps the route stage would repair most of them again.
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -max_utilization 75
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow_report 4_cts
flow_clock_slew_report
report_clock_skew
report_clock_latency
flow_stage_end 4_cts.odb
