# Scan chains stitched again after the clock tree, with the registers of each
# leaf cell (a gate or a leaf buffer) in a row. The trunk deals neighbouring
# leaf cells to different branches, so a shift from one leaf cell to the next
# sees their skew and needs hold buffers, while a shift under one leaf cell
# sees none.

set restitch_block [ord::get_db_block]
set restitch_dbu [expr {double([$restitch_block getDbUnitsPerMicron])}]
set restitch_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc restitch_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Clock port of a leaf cell, up through the trunk buffers
proc restitch_clock_port {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set master [[$inst getMaster] getName]
        set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [restitch_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set inst [$driver getInst]
    }
    return ""
}

proc restitch_distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc restitch_length {from order to} {
    set wire 0.0
    set point $from
    foreach item $order {
        set next [lrange $item 1 2]
        set wire [expr {$wire + [restitch_distance $point $next]}]
        set point $next
    }
    expr {$wire + [restitch_distance $point $to]}
}

# The stitcher's snake: columns of equal count, up one and down the next, an
# even number of them so that the path ends on the edge it started from
proc restitch_snake {items from_east from_top} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
    set columns [expr {max(1, round(sqrt($count * $width / (3.0 * $height)) / 2.0)) * 2}]
    set columns [expr {min($columns, max($count / 2, 1))}]

    set by_x [lsort -real -index 1 [lsort -real -index 2 $items]]
    if {$from_east} {
        set by_x [lreverse $by_x]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set upward [expr {($column % 2 == 0) != $from_top}]
        set sorted [lsort -real -index 2 [lrange $by_x $first $last]]
        lappend order {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
    }
    return $order
}

proc restitch_middle {flops} {
    set count [llength $flops]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / $count}]
    list $x $y
}

# Scan flops by leaf cell
set restitch_groups [dict create]
foreach inst [$restitch_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [restitch_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
        error "scan_restitch: [$inst getName] has no clock driver"
    }
    set box [$inst getBBox]
    dict lappend restitch_groups [[$driver getInst] getName] [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $restitch_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $restitch_dbu}]]
}

# Leaf cells by clock, each as its middle and its flops
set restitch_domains [dict create clk {} ring_clk {}]
dict for {leaf flops} $restitch_groups {
    set port [restitch_clock_port [$restitch_block findInst $leaf]]
    if {![dict exists $restitch_domains $port]} {
        error "scan_restitch: clock of leaf cell $leaf traced to '$port', not clk or ring_clk"
    }
    dict lappend restitch_domains $port [list $leaf {*}[restitch_middle $flops] $flops]
}

# First stages of the synchronisers
set restitch_first_stages {}
foreach inst [$restitch_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match {*_sync[./]meta*} [$inst getName]]} {
        lappend restitch_first_stages [$inst getName]
    }
}
if {![llength $restitch_first_stages]} {
    error "scan_restitch: no synchroniser first stage found (*_sync.meta*)"
}

# Strips of equal count from west to east, by the leaf cells' middles
# A leaf cell that straddles the boundary of two strips is split there, its
# western flops going to the western chain, so that the chains stay within
# one flop of each other's length.
set restitch_chains {}
set leaves [lsort -real -index 1 [lsort -real -index 2 [dict get $restitch_domains clk]]]
set clk_count [tcl::mathop::+ {*}[lmap leaf $leaves {llength [lindex $leaf 3]}]]
set taken 0
set strip {}
set chain 0
foreach leaf $leaves {
    set flops [lsort -real -index 1 [lsort -real -index 2 [lindex $leaf 3]]]
    while {[llength $flops]} {
        set room [expr {($chain + 1) * $clk_count / $scan_chains_clk - $taken}]
        set part [lrange $flops 0 [expr {$room - 1}]]
        set flops [lrange $flops $room end]
        lappend strip [list [lindex $leaf 0] {*}[restitch_middle $part] $part]
        incr taken [llength $part]
        if {$taken == ($chain + 1) * $clk_count / $scan_chains_clk} {
            lappend restitch_chains [list clk "scan_in\[$chain\]" "scan_out\[$chain\]" $strip]
            set strip {}
            incr chain
        }
    }
}
lappend restitch_chains [list ring_clk ring_scan_in ring_scan_out [dict get $restitch_domains ring_clk]]

# Net of the first scan input, after the port buffer if there is one
proc restitch_head {port} {
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "scan_restitch: no scan flop after [$port getName]"
}

# Every scan input off its net
set restitch_heads {}
foreach entry $restitch_chains {
    lappend restitch_heads [restitch_head [$restitch_block findBTerm [lindex $entry 1]]]
}
set restitch_loose {}
foreach inst [$restitch_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_in [$inst findITerm SI]
    lappend restitch_loose [$scan_in getNet]
    $scan_in disconnect
}

# Order, stitch and buffer the scan output
# The leaf cells are snaked by their middles. Inside one, the flops take the
# shortest of the four snakes from the last flop to the next leaf cell.
set restitch_table {}
set chain 0
foreach entry $restitch_chains head $restitch_heads {
    lassign $entry clock in_name out_name leaves
    set in_port [$restitch_block findBTerm $in_name]
    set out_port [$restitch_block findBTerm $out_name]
    set in_point [list [expr {[[$in_port getBBox] xCenter] / $restitch_dbu}] [expr {[[$in_port getBBox] yCenter] / $restitch_dbu}]]
    set out_point [list [expr {[[$out_port getBBox] xCenter] / $restitch_dbu}] [expr {[[$out_port getBBox] yCenter] / $restitch_dbu}]]
    set ys [lmap leaf $leaves {lindex $leaf 2}]
    set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set leaf_order [restitch_snake $leaves [expr {[lindex $in_point 0] > [lindex $out_point 0]}] \
        [expr {[lindex $in_point 1] > $center_y}]]

    set order {}
    set point $in_point
    foreach leaf $leaf_order next [lrange $leaf_order 1 end] {
        set target [expr {$next eq "" ? $out_point : [lrange $next 1 2]}]
        set best {}
        foreach {from_east from_top} {0 0 0 1 1 0 1 1} {
            set candidate [restitch_snake [lindex $leaf 3] $from_east $from_top]
            set length [restitch_length $point $candidate $target]
            if {![llength $best] || $length < [lindex $best 0]} {
                set best [list $length $candidate]
            }
        }
        lappend order {*}[lindex $best 1]
        set point [lrange [lindex $order end] 1 2]
    }

    # Move a synchroniser first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    if {[[lindex $order end 0] getName] in $restitch_first_stages} {
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            if {[[lindex $order $index 0] getName] ni $restitch_first_stages} break
        }
        if {$index < 0} {
            error "scan_restitch: chain $chain holds only synchroniser first stages"
        }
        set moved [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $moved]
    }

    set net $head
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $restitch_block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set wire [restitch_length $in_point $order $out_point]

    # A new buffer beside the last flop drives the port or its port buffer,
    # so that the wire to the pin is not on a functional net
    set out_net [$out_port getNet]
    set port_driver [restitch_driver $out_net]
    set port_buffer ""
    if {$port_driver ne "" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        set port_buffer [[$port_driver getInst] findITerm A]
        lappend restitch_loose [$port_buffer getNet]
        $port_buffer disconnect
    } else {
        lappend restitch_loose $out_net
        $out_port disconnect
    }
    set buffer_net [odb::dbNet_create $restitch_block "scan_out_net_$chain"]
    set buffer [odb::dbInst_create $restitch_block $restitch_buffer_master "scan_out_buffer_$chain"]
    if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
        error "scan_restitch: scan_out_buffer_$chain or scan_out_net_$chain exists already"
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    if {$port_buffer ne ""} {
        $port_buffer connect $buffer_net
    } else {
        $out_port connect $buffer_net
    }
    $buffer setLocation {*}[[lindex $order end 0] getLocation]
    $buffer setPlacementStatus PLACED

    set leaf_runs 1
    foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
        set clock_driver [restitch_driver [[[lindex $flop 0] findITerm CLK] getNet]]
        set previous_driver [restitch_driver [[[lindex $previous 0] findITerm CLK] getNet]]
        if {[$clock_driver getInst] ne [$previous_driver getInst]} {
            incr leaf_runs
        }
    }
    lappend restitch_table [list $chain $clock [llength $order] $in_name $out_name $wire \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName] [lmap flop $order {[lindex $flop 0] getName}]]
    puts [format "scan_restitch: chain %d on %s, %d flops under %d leaf cells in %d runs, %.0f um" \
        $chain $clock [llength $order] [llength $leaves] $leaf_runs $wire]
    incr chain
}

# Nets left without a load
# A buffer that repair put on an old scan path goes too, with whatever fed
# only that buffer.
set removed_buffers 0
set removed_nets 0
while {[llength $restitch_loose]} {
    set restitch_loose [lassign $restitch_loose net]
    if {[restitch_loads $net]} continue
    set driver [restitch_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend restitch_loose [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr removed_buffers
        } else {
            $driver disconnect
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "scan_restitch: removed $removed_buffers buffers and $removed_nets nets left without a load"

# Every scan flop in exactly one chain
set restitch_lengths [lmap row $restitch_table {lindex $row 2}]
set restitch_total [tcl::mathop::+ {*}$restitch_lengths]
set restitch_names [lsort -unique [concat {*}[lmap row $restitch_table {lindex $row 8}]]]
set restitch_flops 0
foreach inst [$restitch_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr restitch_flops
    }
}
set clk_lengths [lrange $restitch_lengths 0 end-1]
if {$restitch_total != $restitch_flops || [llength $restitch_names] != $restitch_flops || [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
    error "scan_restitch: $restitch_total of $restitch_flops flops stitched, clk chains of $clk_lengths"
}

# Chain table, in the stitcher's format
set table [open $build_dir/reports/scan_chains.txt w]
puts $table [format "%-6s %-9s %7s %-13s %-14s %8s  %s" chain clock length scan_in scan_out wire_um "first / last flop"]
foreach row $restitch_table {
    lassign $row chain clock length in_name out_name wire first_name last_name
    puts $table [format "%-6d %-9s %7d %-13s %-14s %8.0f  %s / %s" $chain $clock $length $in_name $out_name $wire $first_name $last_name]
}
foreach row $restitch_table {
    puts $table "\nchain [lindex $row 0] order"
    foreach name [lindex $row 8] {
        puts $table "  $name"
    }
}
close $table
puts [format "scan_restitch: %d flops in %d chains, clk lengths %d to %d, %.0f um, table in %s" $restitch_total \
    [llength $restitch_table] [tcl::mathfunc::min {*}$clk_lengths] [tcl::mathfunc::max {*}$clk_lengths] \
    [tcl::mathop::+ {*}[lmap row $restitch_table {lindex $row 5}]] $build_dir/reports/scan_chains.txt]
