# Detailed route of every net around the clock trunks, which the router keeps
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin route

flow_read_kit $corners
flow_read_db $build_dir/5_trunks.odb

# Detailed route. The markers fell from 20,122 to 13 by the 16th iteration
# and stayed there, so the router stops at 20 and the repair stage takes the rest.
set route_iterations 20
set route_violations_left 50
set start [clock seconds]
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "flow: detailed route done in [expr {[clock seconds] - $start}] s"

check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} {
    error "flow: nets left unrouted"
}
# A few stubborn markers are left to the repair stage, which routes their
# nets again from scratch: 13 stayed from the 16th to past the 32nd
# iteration in the first full route, and the router does not leave them
set violations [detailed_route_num_drvs]
puts "flow: $violations routing violations after the last iteration"
if {$violations > $route_violations_left} {
    write_db $build_dir/5_route_failed.odb
    error "flow: detailed route ended with $violations violations, see $build_dir/reports/5_route_drc.rpt"
}

flow_stage_end 5_route.odb
