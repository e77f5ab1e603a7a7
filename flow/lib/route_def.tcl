# Detailed route, step 1 of 3: the trunk stage's database as DEF, with its
# route guides, for the scratch session of route_scratch.tcl. The router
# moves routed clock trunks with every other net when it routes from the
# database (signoff-14: two trunk nets of 97% on M5 to M7 ended at 87.0% and
# 89.2%), and with the trunk wires held as special wires in the database it
# crashed writing its result back (probe-7, signal 11 in
# dbITerm::setAccessPoint). The sign-off command's notes on closing
# ('signoff help closing', ECOs) hold wires in a session read from the DEF
# and splice the wiring back, which this and the next two steps do.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin route_def

flow_read_kit $corners
flow_read_db $build_dir/5_trunks.odb
set block [ord::get_db_block]
write_def $build_dir/5_trunks.def
$block writeGuides $build_dir/5_trunks.guide

set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    error "flow: no routed net in $build_dir/5_trunks.odb, the trunk stage routed nothing"
}
puts "flow: $wired routed nets written to $build_dir/5_trunks.def"
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "flow: route_def done in %.0f s, peak memory %s" $seconds [flow_peak_memory]]
