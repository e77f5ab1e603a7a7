# Route guides of the clock trunks, on M5 to M7

# The global router keeps only clock nets without register clock pins on the
# clock layers, and it takes a gate's clock input for one. The trunk nets
# therefore get new guides: a via stack at each pin's tile, and the edges of
# a spanning tree of the pins as M5 columns and M6 rows.
proc clock_tree_cell {inst} {
    if {![regexp {^(BUF|INV|CKINV|HB[0-9]|ICG)} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Trunk nets: clock nets that feed a buffer or gate passing the clock on.
# Those that feed buffers only are on the clock layers already, but the
# repair's incremental routes took some of them down to M4.
proc clock_gate_nets {block} {
    set queue [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
    set seen [dict create]
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set next [clock_tree_cell $inst]
            if {$next ne ""} {
                set feeds_tree 1
                lappend queue $next
            }
        }
        if {$feeds_tree} {
            lappend nets $net
        }
    }
    return $nets
}

proc clock_guide {net layer via_layer x0 y0 x1 y1} {
    upvar tile tile die die
    set box [odb::new_Rect [expr {$x0 * $tile}] [expr {$y0 * $tile}] \
        [expr {min(($x1 + 1) * $tile, [$die xMax])}] [expr {min(($y1 + 1) * $tile, [$die yMax])}]]
    set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
    return $guide
}

proc clock_gate_guides {block} {
    set tech [[ord::get_db] getTech]
    set stack [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]
    set column [$tech findLayer M5]
    set row [$tech findLayer M6]
    set tile [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
    set die [$block getDieArea]
    set nets [clock_gate_nets $block]

    foreach net $nets {
        # Pin tiles, the driver's first
        set tiles {}
        set pins {}
        foreach bterm [$net getBTerms] {
            lappend pins {*}[$bterm getBPins]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pins [linsert $pins 0 $iterm]
            } else {
                lappend pins $iterm
            }
        }
        foreach pin $pins {
            set box [$pin getBBox]
            set tile_x [expr {(([$box xMin] + [$box xMax]) / 2) / $tile}]
            set tile_y [expr {(([$box yMin] + [$box yMax]) / 2) / $tile}]
            if {[lsearch -exact $tiles [list $tile_x $tile_y]] < 0} {
                lappend tiles [list $tile_x $tile_y]
            }
        }

        $net clearGuides

        # Via stacks
        foreach position $tiles {
            lassign $position x y
            for {set level 0} {$level < [llength $stack] - 1} {incr level} {
                set guide [clock_guide $net [lindex $stack $level] [lindex $stack [expr {$level + 1}]] $x $y $x $y]
                if {$level < 2} { $guide setIsConnectedToTerm 1 }
            }
            clock_guide $net $row $row $x $y $x $y
        }

        # Tree from the driver's tile by Prim and Dijkstra: each tile joins
        # where its distance plus half the path from the driver is least. A
        # spanning tree by Prim alone ran far pins through their neighbours:
        # on signoff-10 the slowest first-level net had 103 um of wire and its
        # far gate 2.0 kOhm from the driver, and the placement estimate read
        # that gate's clock pin at 42 against 93 ps extracted.
        set joined [list [lindex $tiles 0]]
        set path_length [dict create [lindex $tiles 0] 0]
        set waiting [lrange $tiles 1 end]
        while {[llength $waiting]} {
            set best ""
            foreach a $joined {
                foreach b $waiting {
                    set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
                    set cost [expr {$distance + 0.5 * [dict get $path_length $a]}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $a $b $distance]
                    }
                }
            }
            lassign $best cost a b distance
            dict set path_length $b [expr {[dict get $path_length $a] + $distance}]
            lassign $a x0 y0
            lassign $b x1 y1
            # Column at a's x on M5, row at b's y on M6; they meet at (x0, y1)
            if {$y0 != $y1} {
                clock_guide $net $column $row $x0 [expr {min($y0, $y1)}] $x0 [expr {max($y0, $y1)}]
            }
            if {$x0 != $x1} {
                clock_guide $net $row $column [expr {min($x0, $x1)}] $y1 [expr {max($x0, $x1)}] $y1
            }
            lappend joined $b
            set waiting [lsearch -all -inline -not -exact $waiting $b]
        }
    }
    return [llength $nets]
}

# Trunk nets alone, ahead of the other nets. Routed with the rest, the
# detailed router ran the horizontal spans of trunk nets on M4 along their M6
# guides, two vias fewer at each end: on a trial route of the interleaved
# trunk, 24 of 200 nets stayed under 90% on M5 to M7, with up to 13 um of M4
# on a 60 um net. Alone, with M2 to M4 blocked outside their pin tiles, the
# lowest was 89.6% (a 6 um tap net) and the next 93.9%. The other nets wait
# as special nets without guides, and get their guides back after.
proc route_clock_trunks {block iterations} {
    set trunks [clock_gate_nets $block]
    set trunk_names [dict create]
    foreach net $trunks {
        dict set trunk_names [$net getName] 1
    }

    # Other nets held back
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $trunk_names [$net getName]]} continue
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $net setSpecial
        lappend held [list $net $guides]
    }

    # M2 to M4 blocked outside the trunk pin tiles, in runs along each row
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set tile [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set die [$block getDieArea]
    set columns [expr {([$die xMax] + $tile - 1) / $tile}]
    set rows [expr {([$die yMax] + $tile - 1) / $tile}]
    set open [dict create]
    foreach net $trunks {
        set pins [$net getITerms]
        foreach bterm [$net getBTerms] {
            lappend pins {*}[$bterm getBPins]
        }
        foreach pin $pins {
            set box [$pin getBBox]
            dict set open [expr {(([$box yMin] + [$box yMax]) / 2) / $tile}] [expr {(([$box xMin] + [$box xMax]) / 2) / $tile}] 1
        }
    }
    set blockages {}
    foreach layer_name {M2 M3 M4} {
        set layer [$tech findLayer $layer_name]
        for {set row 0} {$row < $rows} {incr row} {
            set open_columns {}
            if {[dict exists $open $row]} {
                set open_columns [lsort -integer [dict keys [dict get $open $row]]]
            }
            set start 0
            foreach column [concat $open_columns $columns] {
                if {$column > $start} {
                    lappend blockages [odb::dbObstruction_create $block $layer [expr {$start * $tile}] [expr {$row * $tile}] \
                        [expr {min($column * $tile, [$die xMax])}] [expr {min(($row + 1) * $tile, [$die yMax])}]]
                }
                set start [expr {$column + 1}]
            }
        }
    }
    puts "flow: [llength $trunks] clock trunk nets routed alone, [llength $held] nets held back, [llength $blockages] blockages"

    detailed_route -droute_end_iter $iterations -verbose 1

    # Blockages off, other nets back with their guides
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    foreach entry $held {
        lassign $entry net guides
        $net clearSpecial
        foreach guide $guides {
            lassign $guide layer via_layer box connected
            set restored [odb::dbGuide_create $net $layer $via_layer $box 0]
            if {$connected} {
                $restored setIsConnectedToTerm 1
            }
        }
    }
    return [llength $trunks]
}

# Parasitics of the trunk nets for the timing before they are routed. The
# global router takes a net into a clock gate for a leaf net and routes it
# among the signals, on M2 to M7, and the trunk guides come only after its
# repair: on the clock-only trial route of the fifth structure its estimate
# read the first-level sinks' arrivals 53 ps late with a spread of 10.5 ps
# (standard deviation) against the extracted trunk, and their slews 1.39
# times slow. The placement estimate of the clock stage, on M5 with its via
# stacks, read them 29 ps late with a spread of 2.8 ps and slews 1.10 times
# slow. This writes that estimate for the trunk nets alone, one file a
# corner, for the route stage to read over its global-route estimate.
proc clock_trunk_estimate {block prefix corners} {
    set names [dict create]
    foreach net [clock_gate_nets $block] {
        dict set names [$net getName] 1
    }
    estimate_parasitics -placement -spef_file ${prefix}_all.spef
    foreach corner $corners {
        set source ${prefix}_all_$corner.spef
        if {![file exists $source]} {
            error "flow: the placement estimate wrote no $source"
        }
        set in [open $source]
        set out [open ${prefix}_$corner.spef w]
        set keep 1
        set kept 0
        while {[gets $in line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                set keep [dict exists $names [lindex $line 1]]
                if {$keep} { incr kept }
            }
            if {$keep} {
                puts $out $line
            }
        }
        close $in
        close $out
        file delete $source
        if {$kept != [dict size $names]} {
            error "flow: $kept of [dict size $names] trunk nets in the placement estimate for $corner"
        }
    }
    return [dict size $names]
}

# Global-route parasitics, with the trunk nets' from the placement estimate.
# The timer drops every net's parasitics when it reads a SPEF file, so the
# global-route estimate is written out and read back with the trunk nets'
# parts replaced. Nets that a repair changes are estimated from the global
# route.
proc clock_trunk_parasitics {prefix corners} {
    estimate_parasitics -global_routing -spef_file ${prefix}_grt.spef
    foreach corner $corners {
        set trunks [dict create]
        set in [open ${prefix}_$corner.spef]
        set name ""
        while {[gets $in line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                set name [lindex $line 1]
            }
            if {$name ne ""} {
                dict append trunks $name "$line\n"
            }
        }
        close $in
        set in [open ${prefix}_grt_$corner.spef]
        set out [open ${prefix}_merged_$corner.spef w]
        set replaced 0
        set skip 0
        while {[gets $in line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                set name [lindex $line 1]
                set skip [dict exists $trunks $name]
                if {$skip} {
                    puts -nonewline $out [dict get $trunks $name]
                    incr replaced
                }
            }
            if {!$skip} {
                puts $out $line
            }
        }
        close $in
        close $out
        if {$replaced != [dict size $trunks]} {
            error "flow: $replaced of [dict size $trunks] trunk nets found in the global-route estimate for $corner"
        }
        read_spef -corner $corner ${prefix}_merged_$corner.spef
        file delete ${prefix}_grt_$corner.spef ${prefix}_merged_$corner.spef
    }
    est::set_parasitics_src global_routing
}
