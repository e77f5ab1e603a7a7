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
# A 15 ps hold margin beside the 10 ps of uncertainty. The trunk's long nets
# read slower on the global router's wires than on the placement estimate,
# unevenly: with 5 ps here the route stage found 2,258 hold endpoints and its
# repair on global-route parasitics ran for over 40 minutes; with 15 ps it
# found 1,301, fixed with 3 buffers and resizing.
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
