# Marker clearing on the routed database, in the chain to the GDS: each
# router marker that the ECO stage's kept round left between a signal net
# and a supply shape is cleared by routing that net again with the supply
# shape's layer blocked round the shape for the length of the route. The
# blockages are removed before the database is written. Nothing else moves:
# no cell is placed, sized or added, and only the named nets lose their
# wires.
#
# Every route of the interleaved clock trunk since eco-2 left M3 spacing
# markers against the VSS and VDD via stacks under the M5 stripes at x = 50.03
# and 55.43 um, and routing their nets again on the same tracks did not clear
# them (signoff-15: 775 nets routed again, 22 markers to 16). signoff-17's
# kept ECO round left one, net _14622_ against the VSS stack's M3 landing at
# x = 55.335 to 55.425 um, y = 83.143 to 83.177 um, 15 nm from the net's M3
# wire, and the sign-off failed on it alone.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin clear

flow_read_kit $corners
flow_read_db $build_dir/5_eco.odb
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $grade_dir/clock_layers.tcl
# As in the ECO stage: routed wires already count as used tracks
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.0
set ::clock_tree_built 1
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Keep-out round a supply shape on its layer: two routing pitches, so that
# the rerouted wire keeps at least the spacing and end-of-line extent of the
# shape (ASAP7 M3: pitch 36 nm, 18 nm spacing)
set keep_out_pitches 2

# Markers of the ECO stage's kept round: one entry for each place, with its
# layer, box and nets
proc clear_markers {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set markers [dict create]
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {match type srcs x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        set nets {}
        set others {}
        foreach src $srcs {
            if {[regexp {^net:(.+)$} $src -> name]} {
                lappend nets [string map {\\ ""} $name]
            } else {
                lappend others $src
            }
        }
        dict set markers "$type $layer $x1 $y1 $x2 $y2" [dict create type $type layer $layer \
            box [list $x1 $y1 $x2 $y2] nets $nets others $others]
    }
    # Every marker of the report has to be read: one that the pattern missed
    # would pass unseen
    set listed [llength [regexp -all -inline {violation type:} $text]]
    set read 0
    foreach {match} [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*on Layer \S+} $text] {
        incr read
    }
    if {$read != $listed} {
        error "flow: clear read $read of $listed markers in $report"
    }
    return $markers
}

set report $build_dir/reports/5_eco_drc.rpt
if {![file exists $report]} {
    error "flow: clear needs the ECO stage's marker report $report"
}
set markers [clear_markers $report]
puts "flow: clear: [dict size $markers] router markers in $report"

# Each marker between one signal net and a supply net: the signal net loses
# its wire, and the supply's shapes on the marker's layer that touch the
# marker get a routing blockage of the keep-out round them
set targets [dict create]
set blockages {}
set left {}
dict for {place marker} $markers {
    set signal {}
    set supply {}
    foreach name [dict get $marker nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "flow: clear: marker net $name is not in the database"
        }
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supply $net
        } else {
            lappend signal $net
        }
    }
    if {[llength $signal] != 1 || [llength $supply] != 1 || [llength [dict get $marker others]] > 0} {
        puts "flow: clear: marker $place is not between one signal net and a supply, left as it is"
        lappend left $place
        continue
    }
    set layer [$tech findLayer [dict get $marker layer]]
    lassign [dict get $marker box] x1 y1 x2 y2
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    set mx2 [expr {round($x2 * $dbu)}]
    set my2 [expr {round($y2 * $dbu)}]
    set keep [expr {$keep_out_pitches * [$layer getPitch]}]
    set found 0
    foreach swire [[lindex $supply 0] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            # Shapes that touch the marker box, or meet it within the spacing
            if {[$box xMin] > $mx2 + $keep || [$box xMax] < $mx1 - $keep
                || [$box yMin] > $my2 + $keep || [$box yMax] < $my1 - $keep} {
                continue
            }
            # Stripes and rails cross the whole block: only short shapes,
            # the via stacks' landings, are blocked round
            if {[$box getDX] > 10 * $keep && [$box getDY] > 10 * $keep} {
                continue
            }
            if {max([$box getDX], [$box getDY]) > 20 * $keep} {
                continue
            }
            lappend blockages [list $layer [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
                [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
            incr found
        }
    }
    if {!$found} {
        puts "flow: clear: marker $place has no short supply shape beside it, left as it is"
        lappend left $place
        continue
    }
    dict set targets [[lindex $signal 0] getName] [lindex $signal 0]
    puts "flow: clear: marker $place: net [[lindex $signal 0] getName] against [[lindex $supply 0] getName], $found shapes blocked"
}

if {[dict size $targets] == 0} {
    puts "flow: clear: no marker to clear, [llength $left] left as they are"
    file copy -force $report $build_dir/reports/5_clear_drc.rpt
    flow_stage_end 5_clear.odb
    exit 0
}

# A trunk net is never routed again here: its wires are the trunk pass's
source flow/lib/clock_guides.tcl
foreach net [clock_gate_nets $block] {
    if {[dict exists $targets [$net getName]]} {
        error "flow: clear: marker net [$net getName] is a clock trunk net"
    }
}

# Wires of other nets that lie inside a blockage meet it as markers, and
# the router's repair iterations route them again round it
global_route -start_incremental
set obstructions {}
foreach blockage $blockages {
    lassign $blockage layer bx1 by1 bx2 by2
    lappend obstructions [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
    puts [format "flow: clear: blockage on %s at %.3f %.3f %.3f %.3f um" [$layer getName] \
        [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] [expr {$bx2 / double($dbu)}] [expr {$by2 / double($dbu)}]]
}
dict for {name net} $targets {
    odb::dbWire_destroy [$net getWire]
}
puts "flow: clear reroutes [dict size $targets] nets: [dict keys $targets]"
global_route -end_incremental
global_connect

set clear_report $build_dir/reports/5_clear_drc.rpt
set start [clock seconds]
detailed_route -output_drc $clear_report -droute_end_iter 20 -verbose 1
puts "flow: clear detailed route done in [expr {[clock seconds] - $start}] s"
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
if {![design_is_routed]} {
    error "flow: nets left unrouted in clear"
}
set after [dict size [clear_markers $clear_report]]
puts "flow: clear left $after routing violations of [dict size $markers], see $clear_report"
if {$after >= [dict size $markers]} {
    # No gain: the ECO stage's database stands, with its markers
    puts "flow: clear keeps the ECO stage's database"
    file copy -force $report $clear_report
    file copy -force $build_dir/5_eco.odb $build_dir/5_clear.odb
    file mtime $build_dir/5_clear.odb [clock seconds]
    puts [format "flow: clear done in %.0f s, peak memory %s" \
        [expr {([clock milliseconds] - $stage_start) / 1000.0}] [flow_peak_memory]]
    exit 0
}
flow_stage_end 5_clear.odb
