# Routing stage: global route, repair, and the clock trunks routed alone
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin global_route

flow_read_kit $corners
flow_read_db $build_dir/4_cts.odb
# Trunk nets timed as in the clock stage until they are routed
source flow/lib/clock_guides.tcl
source $grade_dir/clock_layers.tcl
source flow/rtt/clock_wire.tcl
clock_wire_rc
set trunk_estimate $build_dir/5_trunk_estimate
puts "flow: [clock_trunk_estimate [ord::get_db_block] $trunk_estimate $corners] trunk nets timed on the clock stage's estimate"
# Global-route estimates with the extracted wires' capacitance
flow_scale_wire_capacitance $wire_capacitance_scale
# Inputs on clk are repaired for hold with a margin of their own (see the SDC)
set ::env(FLOW_INPUT_HOLD_MARGIN) $input_hold_margin
set ::clock_tree_built 1
flow_read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set route_overflow_left 300

# Layers: non-leaf clock nets on the grade's M5 to M7
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $grade_dir/clock_layers.tcl

# Signals that cross the bank stacks have only M5 to M7 there, and M6 is
# their one horizontal layer. A flat 0.3 on every layer overflowed at the
# edges of the central strip, and 0.1 on M6 still left 233 on M6 there, so
# the upper layers keep more of their tracks and M6 all of them.
set_global_routing_layer_adjustment M2-M4 0.3
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1

# Global route. A little overflow at the edges of the central strip, where
# the signals that cross the east stacks meet the logic, is left to the
# detailed router; more than that stops the stage.
set start [clock seconds]
file delete -force $build_dir/reports/5_grt_congestion.rpt
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build_dir/reports/5_grt_congestion.rpt -verbose
set overflow 0
if {[file exists $build_dir/reports/5_grt_congestion.rpt]} {
    set overflow [llength [regexp -all -inline {violation type} [read [open $build_dir/reports/5_grt_congestion.rpt]]]]
}
puts "flow: global route done in [expr {[clock seconds] - $start}] s, $overflow congested tiles"
if {$overflow > $route_overflow_left} {
    error "flow: global route left $overflow congested tiles, see $build_dir/reports/5_grt_congestion.rpt"
}

# Repair on global-route parasitics. Long wires that the placement estimate
# missed break the slew limit, so the design is repaired before the timing.
# Each repair is legalised and its moved nets routed again.
set start [clock seconds]
clock_trunk_parasitics $trunk_estimate $corners
# Port budgets count from the mean clock arrival, which grows with the
# routed clock wires: read with the placement estimate, the inputs showed
# hold misses of up to 23 ps that sign-off, reading the SDC on its own
# parasitics, would not see
flow_read_sdc $sdc_func
set_propagated_clock [all_clocks]
# The 46 nets over the slew limit after routing in the first full run were
# wires of 40 to 90 um behind small repair buffers, which the extracted
# wires slowed further. Cutting data wires at 40 um in placement put the
# repeaters at the edges of the stacks and overflowed global routing there
# (114 tiles against none), so the margin is widened here instead.
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_grt_congestion_design.rpt

clock_trunk_parasitics $trunk_estimate $corners
# Margins from signoff-1, where the extracted wires cost the worst setup
# path 31 ps against global route and left FF hold 2 ps short with a 5 ps
# margin. With a 15 ps hold margin, 4,161 endpoints needed buffers and the
# repair had not ended after 15 minutes.
repair_timing -setup -hold -setup_margin 35 -hold_margin 8 -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_grt_congestion_timing.rpt
check_placement -verbose
puts "flow: repair on global route done in [expr {[clock seconds] - $start}] s"

clock_trunk_parasitics $trunk_estimate $corners
flow_report 5_grt
flow_clock_slew_report

# Clock trunks on the clock layers
puts "flow: [clock_gate_guides [ord::get_db_block]] clock trunk nets guided on M5 to M7"
write_db $build_dir/5_grt.odb

# The kit's technology LEF has no antenna rules, so this check finds nothing
check_antennas -report_file $build_dir/reports/5_grt_antennas.rpt

# Clock trunks alone. The markers that their iterations leave, at the edges
# of the blockages, are cleared in the detailed route of every net. Four
# iterations: in signoff-20 the fourth left 89 markers and the six after it
# 88, while two of them, on stubborn tiles, took 33 GB and ten minutes.
route_clock_trunks [ord::get_db_block] 4
flow_stage_end 5_trunks.odb
