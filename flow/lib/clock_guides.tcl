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
        # Pin tiles
        set tiles {}
        set pins [$net getITerms]
        foreach bterm [$net getBTerms] {
            lappend pins {*}[$bterm getBPins]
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

        # Spanning tree by Prim, Manhattan distance between tiles
        set joined [list [lindex $tiles 0]]
        set waiting [lrange $tiles 1 end]
        while {[llength $waiting]} {
            set best ""
            foreach a $joined {
                foreach b $waiting {
                    set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $a $b]
                    }
                }
            }
            lassign $best distance a b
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
