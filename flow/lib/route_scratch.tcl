# Detailed route, step 2 of 3: every net routed around the clock trunks in a
# scratch session read from the DEF of route_def.tcl. Each net that the trunk
# stage routed is held as a special net, its shapes as special wires and
# without guides (with guides the router stops on them, DRT-0218), so the
# router routes around it and cannot move it. The result goes out as DEF, and
# detail_route.tcl splices the new wiring into the trunk stage's database.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin route_scratch
set markers_report $build_dir/reports/5_route_drc.rpt

foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $build_dir/5_trunks.def
read_guides $build_dir/5_trunks.guide
# The layer range lives in the database, not in the DEF: as in route.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $grade_dir/clock_layers.tcl

set block [ord::get_db_block]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    $net clearGuides
    incr held
}
if {$held == 0} {
    error "flow: no routed net in $build_dir/5_trunks.def to hold"
}
puts "flow: $held routed nets held as special wires, $boxes shapes"

# Detailed route. The markers fell from 20,122 to 13 by the 16th iteration
# of the first full route and stayed there, so the router stops at 20 and
# the ECO stage, which routes the nets of the markers again with the trunk
# free, takes the rest; with the trunks held they fell from 22,731 to 18
# (probe-7) and to 22 (signoff-15) in 20 iterations. A pass that routed the
# nets of those 22 markers and of the cells within 1 um of them again
# (775 nets) began at 2,384 markers and converged slowly, so there is none.
# The router goes on to 40 iterations, since the route of the counter
# table's read-mux patch is chaotic: on the same placement, signoff-19's
# flow left 46 markers after 17 iterations and 22 after 20, and signoff-22's
# 131 after 17 and 404 after 18. The router stops early on no marker, and
# its late iterations take two to three minutes each at twelve threads.
set route_iterations 40
set start [clock seconds]
detailed_route -output_drc $markers_report -droute_end_iter $route_iterations -verbose 1
puts "flow: detailed route done in [expr {[clock seconds] - $start}] s, [detailed_route_num_drvs] routing violations"
write_def $build_dir/5_route_scratch.def
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "flow: route_scratch done in %.0f s, peak memory %s" $seconds [flow_peak_memory]]
