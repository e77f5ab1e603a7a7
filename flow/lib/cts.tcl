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
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
flow_read_sdc $sdc_func
# Wires of the SRAM taps and of the tree's top levels ran past 100 um and
# their transitions past 140 ps at SS, so long clock wires get buffers
repair_clock_nets -max_wire_length $clock_max_wire
estimate_parasitics -placement
# Hold buffers and moved cells left data slews up to 155 ps on wide enables
repair_design -slew_margin 10 -cap_margin 10
# A 5 ps hold margin beside the 10 ps of uncertainty: with 15 ps the stitched
# chains took 6,794 hold buffers, with 5 ps 2,784
repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -max_utilization 75
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow_report 4_cts
flow_clock_slew_report
report_clock_skew
report_clock_latency
flow_stage_end 4_cts.odb
