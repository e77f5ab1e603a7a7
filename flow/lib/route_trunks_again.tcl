# Clock trunks, second pass: a trunk net under the trunk target after the
# trunk route is routed again in a session of its own, the other trunk nets
# keeping their wires.
#
# M2 to M4 are open in every tile that holds a trunk pin, so a net may climb
# to M5 through the pin tiles of other trunk nets beside it. On signoff-27
# the trunk route ran the driver of clock_trunk_net_clk_1_97 1.8 um along M3
# through such tiles, and the net kept 85.7% of its 20.6 um on M5 to M7. A
# second detailed_route in the trunk route's own session drew the same wire
# and counted that session's markers twice (trial-30 to trial-32), so this
# pass reads the trunk stage's database afresh. Here M2 to M4 are blocked as
# in the trunk route, and also in the other nets' open tiles within two tiles
# of each pin of the net, in pieces of a third of a tile; a piece within
# 0.05 um of another trunk net's wire on that layer stays open. With no net
# under the limit the trunk stage's database is left as it is.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
source flow/lib/clock_guides.tcl
flow_stage_begin trunks_again

set retry_share 90.0
set iterations 10

flow_read_kit $corners
flow_read_db $build_dir/5_trunks.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $grade_dir/clock_layers.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set tile [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]

# Share of a routed net's wire length on M5 to M7, each segment counted by its
# long side less its short side, as the trunk layer check counts it
proc trunk_share {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set total 0
    set upper 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set length [expr {abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin]))}]
            incr total $length
            if {[[$shape getTechLayer] getName] in {M5 M6 M7}} {
                incr upper $length
            }
        }
    }
    return [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
}

set trunks [clock_gate_nets $block]
set low {}
set shares [dict create]
foreach net $trunks {
    set share [trunk_share $net]
    dict set shares [$net getName] $share
    if {$share < $retry_share} {
        lappend low [list $net $share]
    }
}
if {![llength $low]} {
    puts "flow: every one of [llength $trunks] trunk nets at $retry_share% or more on M5 to M7, nothing routed again"
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    puts [format "flow: trunks_again done in %.0f s, peak memory %s" $seconds [flow_peak_memory]]
    exit 0
}
file copy -force $build_dir/5_trunks.odb $build_dir/5_trunks_first.odb

# Other nets held back, as in the trunk route
set trunk_names [dict create]
foreach net $trunks {
    dict set trunk_names [$net getName] 1
}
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

# Open tiles: those that hold a trunk pin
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

# Lower-layer wires of the trunk nets that keep their wires
set low_names [lmap entry $low {[lindex $entry 0] getName}]
set kept [dict create]
foreach net $trunks {
    if {[$net getName] in $low_names} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set name [[$shape getTechLayer] getName]
            if {$name in {M2 M3 M4}} {
                dict lappend kept $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}

# The net's wire off, and the other nets' open tiles around it blocked
set margin [expr {round(0.05 * $dbu)}]
set step [expr {$tile / 3}]
foreach entry $low {
    lassign $entry net share
    odb::dbWire_destroy [$net getWire]
    set pins [$net getITerms]
    foreach bterm [$net getBTerms] {
        lappend pins {*}[$bterm getBPins]
    }
    set own [dict create]
    set pin_tiles {}
    foreach pin $pins {
        set box [$pin getBBox]
        set column [expr {(([$box xMin] + [$box xMax]) / 2) / $tile}]
        set row [expr {(([$box yMin] + [$box yMax]) / 2) / $tile}]
        dict set own $row $column 1
        lappend pin_tiles [list $column $row]
    }
    set near [dict create]
    foreach position $pin_tiles {
        lassign $position pin_column pin_row
        for {set row [expr {$pin_row - 2}]} {$row <= $pin_row + 2} {incr row} {
            for {set column [expr {$pin_column - 2}]} {$column <= $pin_column + 2} {incr column} {
                if {[dict exists $open $row $column] && ![dict exists $own $row $column]} {
                    dict set near "$column $row" 1
                }
            }
        }
    }
    set placed 0
    foreach position [dict keys $near] {
        lassign $position column row
        for {set i 0} {$i < 3} {incr i} {
            for {set j 0} {$j < 3} {incr j} {
                set x0 [expr {$column * $tile + $i * $step}]
                set y0 [expr {$row * $tile + $j * $step}]
                set x1 [expr {min($i == 2 ? ($column + 1) * $tile : $x0 + $step, [$die xMax])}]
                set y1 [expr {min($j == 2 ? ($row + 1) * $tile : $y0 + $step, [$die yMax])}]
                if {$x1 <= $x0 || $y1 <= $y0} continue
                foreach layer_name {M2 M3 M4} {
                    set clear 1
                    if {[dict exists $kept $layer_name]} {
                        foreach other [dict get $kept $layer_name] {
                            lassign $other a0 b0 a1 b1
                            if {$a0 - $margin < $x1 && $a1 + $margin > $x0 && $b0 - $margin < $y1 && $b1 + $margin > $y0} {
                                set clear 0
                                break
                            }
                        }
                    }
                    if {$clear} {
                        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
                        incr placed
                    }
                }
            }
        }
    }
    puts "flow: trunk net [$net getName] at [format %.1f $share]% on M5 to M7 routed again, [dict size $near] open tiles of other nets beside it, $placed more blockages"
}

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

# Every trunk net's share, before and after
set changed 0
set lowest 100.0
set lowest_name ""
foreach net $trunks {
    set share [trunk_share $net]
    if {abs($share - [dict get $shares [$net getName]]) > 0.05} {
        incr changed
        puts "flow: trunk net [$net getName] from [format %.1f [dict get $shares [$net getName]]]% to [format %.1f $share]% on M5 to M7"
    }
    if {$share < $lowest} {
        set lowest $share
        set lowest_name [$net getName]
    }
}
puts "flow: [llength $low] trunk nets routed again, $changed trunk nets changed, lowest [format %.1f $lowest]% ($lowest_name)"
flow_stage_end 5_trunks.odb
