# Clock trees of rtt: clk from its west pin, ring_clk from its north pin

# Trunks on M5 to M7, estimated on M5 with the routed neighbours'
# capacitance
source $grade_dir/clock_layers.tcl
source flow/rtt/clock_wire.tcl
clock_wire_rc

# The SRAM clock pins leave the net while the trunk is built, and join it
# through leaf buffers of their own.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# Gates whose registers spread over more than 20 um are cloned, one clone
# for each part of a split along the longer side, so that no gate drives a
# wire long enough to need a repeater. With one gate for a 45-flop link
# entry, two repeaters below it made those flops 110 ps later than the rest.
# A split at 10 um gave 549 clones, each a trunk sink of its own, and the
# trunk above them drew most of the clock power: at 20 um, 209 clones and a
# trunk of 275 buffers in place of 432 took the clock network from 9.17 to
# 6.90 mW on the clock stage's estimate (trial-16 against signoff-19).
set gate_span [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
proc gate_groups {iterms span {limit 100000}} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || (max($width, $height) <= $span && [llength $iterms] <= $limit)} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [gate_groups $first $span $limit] [gate_groups $second $span $limit]]
}
# Each gate, the first included, then sits at the middle of its registers:
# placed by its enable logic, a gate of signoff-3 could be 70 um from its
# registers, and the 55 long gated wires that got repeaters made 215 gated
# registers 60 to 80 ps later than the rest of the gated registers.
# Load of a leaf net in fF, for sizing its gate or buffer: the registers'
# clock pins and a wire of the sinks' half perimeter and a fifth more
proc leaf_load {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    expr {0.6 * [llength $iterms] + 0.24 * $span}
}
proc group_middle {group} {
    set x 0
    set y 0
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}
set clones 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$inst findITerm GCLK]]
    set groups [gate_groups $sinks $gate_span]
    if {[llength [lindex $groups 0]]} {
        $inst setLocation {*}[group_middle [lindex $groups 0]]
        $inst setPlacementStatus PLACED
        incr moved
    }
    foreach group [lrange $groups 1 end] {
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$clones"]
        set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$clones"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[group_middle $group]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "clock: $clones gate clones for registers over 20 um apart, $moved gates moved to the middle of their registers"
detailed_placement

# Clock gates drive their registers directly, sized by their load. The
# limits are the loads of 6 and 16 registers over 20 um, where sizing by
# count alone served while gates were split at 10 um; split at 20 um, an
# ICGx4 with 11 link registers over 40 um had them at 52.3 ps at SS
# (trial-16).
set gate_sizes {8.5 ICGx3_ASAP7_75t_L 15.0 ICGx4_ASAP7_75t_L 1000 ICGx8DC_ASAP7_75t_L}
set sized [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set load [leaf_load [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]]
    foreach {limit master_name} $gate_sizes {
        if {$load <= $limit} break
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
    }
    dict incr sized $master_name
}
puts "clock: gates by size: $sized"

# Leaf buffers
# Registers on a clock's own net get buffers split like the gates' registers,
# with at most 24 on a buffer, so that every register is one cell below the
# trunk, gated or not
set leaf_sizes {10.0 BUFx4_ASAP7_75t_L 15.0 BUFx8_ASAP7_75t_L 1000 BUFx12f_ASAP7_75t_L}
set leaf_limit 24
set leaf_buffers 0
foreach port {clk ring_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set registers {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master_name]} continue
        if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} {
            error "clock: [[$iterm getInst] getName] ($master_name) on $port is neither a register nor a gate"
        }
        lappend registers $iterm
    }
    foreach group [gate_groups $registers $gate_span $leaf_limit] {
        set load [leaf_load $group]
        foreach {limit master_name} $leaf_sizes {
            if {$load <= $limit} break
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_leaf_${port}_$leaf_buffers]
        set net [odb::dbNet_create $block clock_leaf_net_${port}_$leaf_buffers]
        $net setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $port_net
        $buffer setLocation {*}[group_middle $group]
        $buffer setPlacementStatus PLACED
        incr leaf_buffers
    }
}
puts "clock: $leaf_buffers leaf buffers for registers without a gate"

# Trunk levels
# The gates and leaf buffers are dense, a few microns apart, and a trunk net
# that joins neighbours is mostly pin access on M2 to M4. Each level above
# them therefore interleaves: a region of sinks is ordered by bisection and
# dealt out to its buffers in turn, so that the sinks of one net lie across
# the whole region. A first-level buffer sits halfway between its sinks'
# middle and its own part of the region: at the parts alone the farthest gate
# of a net of eight was 45 um away and its clock pin 63 ps slow at SS, at the
# sinks' middle alone the buffers of a region stand together and the next
# level's nets are short. Buffers of the levels above sit three quarters of
# the way to their parts: halfway, second- and third-level nets of four came
# to 6 to 28 um, and seven of them kept less than 90% of their wire on the
# trunk layers (trial-4); at their parts, from the larger regions below
# (trial-6), all nets passed but second- and third-level nets of 65 to 117 um
# had their far pins at 45 ps at SS on the trunk alone, about 61 ps with the
# neighbours' coupling counted as in clock_wire.tcl.
# Region sizes are in sinks, by level, and follow the density of the leaf
# cells. With gates split at 10 um (1,254 leaf cells) the first level's
# regions held up to 128 leaf cells, about 30 um square, dealt to nets of
# four: dealt to nets of eight (signoff-10), a first-level net ran up to 120
# um of wire to gates up to 41 um from its buffer, and once extracted its far
# gate clock pins were 93 ps at SS. Regions of 64 (trial-3) left first-level
# nets of 8 to 22 um, too short to keep 90% of their wire on the trunk
# layers. The second and third levels dealt nets of four from regions of 64
# and 16, and second-level regions of 24 (trial-5) gave nets of 16 to 26 um,
# of which seven kept less than 90% of their wire on the trunk layers, about
# 3 um of each being pin access on M2 to M4. Split at 20 um there are about
# 750 leaf cells, and the same region counts spread over more area: first-
# level nets reached 72 um and gate clock pins 59.7 ps at SS on the clock
# stage's estimate (trial-14), third-level nets 121 um and a trunk input 62
# ps (trial-18). Regions of 64, 40 and 10 cover about the area that 128,
# 64 and 16 did, and left the slowest clock input at 48.8 ps on that
# estimate, against 49.7 ps for signoff-19's tree (trial-19). Above the
# third level the nets are long across the die, and the last levels join
# pairs: a root net that joined the four quarters (158 um of wire) gave
# their buffers 83 ps at SS.
set trunk_fanouts {4 4 4 4 2}
set trunk_regions {64 40 10 4 2}
# Share of the way from the sinks' middle to the part's middle, by level
set trunk_part_weights {0.5 0.75}
# Least wire per pin of a trunk net, in um. The trunk layers' share of a
# net's wire falls with its length per pin, since each pin is reached by
# about half a micron on M2 to M4: in signoff-13 the two ring_clk nets of
# 3.3 um per pin, by the distances below, came to 91.8 and 91.9% on the
# trunk alone, and one of them to 87.3% once every net was routed, while
# every net of 5 um per pin or more kept 90.4% or more. A region whose nets
# would be shorter is dealt to fewer nets.
set trunk_min_per_pin 4.0
set pin_caps {ICGx8DC 5.75 ICG 2.13 BUFx16f 2.26 BUFx12f 2.26 BUFx8 0.82 BUFx4 0.53}
set wire_cap 0.2

proc sink_entry {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $iterm $x $y]
}
proc bisect {entries} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc regions {entries limit} {
    if {[llength $entries] <= $limit} {
        return [list $entries]
    }
    lassign [bisect $entries] first second
    return [concat [regions $first $limit] [regions $second $limit]]
}
proc bisection_order {entries} {
    if {[llength $entries] <= 1} {
        return $entries
    }
    lassign [bisect $entries] first second
    return [concat [bisection_order $first] [bisection_order $second]]
}
proc entries_middle {entries} {
    set x 0
    set y 0
    foreach entry $entries {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}
# Load of a trunk buffer in fF: its sinks' pins and a wire of the summed
# distances to them, at M5's capacitance
proc trunk_load {entries x y} {
    global pin_caps wire_cap dbu
    set load 0.0
    foreach entry $entries {
        set master_name [[[[lindex $entry 0] getInst] getMaster] getName]
        foreach {prefix cap} $pin_caps {
            if {[string match $prefix* $master_name]} break
        }
        set distance [expr {(abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)) / double($dbu)}]
        set load [expr {$load + $cap + $wire_cap * $distance}]
    }
    return $load
}
proc trunk_master {load} {
    if {$load <= 12.0} { return BUFx8_ASAP7_75t_L }
    if {$load <= 30.0} { return BUFx12f_ASAP7_75t_L }
    return BUFx16f_ASAP7_75t_L
}
# Deals an ordered region to count nets in turn. Each net's buffer sits
# part_weight of the way from its members' middle to its part's middle.
# Returns {members x y} for each net.
proc deal_region {ordered count part_weight} {
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        set members {}
        for {set i $part} {$i < [llength $ordered]} {incr i $count} {
            lappend members [lindex $ordered $i]
        }
        set first [expr {$part * [llength $ordered] / $count}]
        set last [expr {($part + 1) * [llength $ordered] / $count - 1}]
        lassign [entries_middle [lrange $ordered $first $last]] part_x part_y
        lassign [entries_middle $members] member_x member_y
        set x [expr {round($part_weight * $part_x + (1.0 - $part_weight) * $member_x)}]
        set y [expr {round($part_weight * $part_y + (1.0 - $part_weight) * $member_y)}]
        lappend parts [list $members $x $y]
    }
    return $parts
}
# Least wire per pin in um among dealt nets, as the summed distances from
# each buffer to its sinks over the net's pins (the buffer's included)
proc shortest_per_pin {parts} {
    global dbu
    set least ""
    foreach part_entry $parts {
        lassign $part_entry members x y
        set length 0
        foreach entry $members {
            incr length [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        }
        set per_pin [expr {$length / double($dbu) / ([llength $members] + 1)}]
        if {$least eq "" || $per_pin < $least} {
            set least $per_pin
        }
    }
    return $least
}
proc connect_sinks {entries net} {
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# SRAM clocks. Each macro gets a leaf buffer beside its clock pin, and the
# leaf buffers join the trunk as sinks above its second level, so that the
# SRAMs are clocked two levels ahead of the registers. Their 50 ps input
# hold is then met with few buffers, and the read data leaves early. A tap
# for each stack, with the leaf buffers of its four banks below it, put
# 127 um of wire on the tap net and clocked the banks after their registers
# at FF.
set macro_level 2
proc macro_sinks {clock_net} {
    global block macro_clocks
    set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set sinks {}
    set index 0
    foreach entry $macro_clocks {
        lassign $entry inst net
        if {[$net getName] ne [$clock_net getName]} {
            error "clock: [$inst getName] is clocked by [$net getName]"
        }
        set pin_box [[$inst findITerm clk] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set leaf [odb::dbInst_create $block $leaf_master clock_macro_leaf_$index]
        set leaf_net [odb::dbNet_create $block clock_macro_leaf_net_$index]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $clock_net
        [$leaf findITerm Y] connect $leaf_net
        [$inst findITerm clk] connect $leaf_net
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        lappend sinks [list [$leaf findITerm A] $x $y]
        incr index
    }
    puts "clock: [llength $sinks] SRAM clock pins, one leaf buffer each"
    return $sinks
}

set dbu [$block getDbUnitsPerMicron]
set root_nets [dict create]
foreach port {clk ring_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set sinks [lmap iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        sink_entry $iterm
    }]
    set level 0
    set counts {}
    set merged 0
    while {[llength $sinks] > 1} {
        set region_limit [lindex $trunk_regions [expr {min($level, [llength $trunk_regions] - 1)}]]
        set trunk_fanout [lindex $trunk_fanouts [expr {min($level, [llength $trunk_fanouts] - 1)}]]
        set part_weight [lindex $trunk_part_weights [expr {min($level, [llength $trunk_part_weights] - 1)}]]
        incr level
        set next {}
        set index 0
        foreach region [regions $sinks $region_limit] {
            # A sink alone in its region goes up a level as it is: a buffer
            # above it would sit on it with a net of no length
            if {[llength $region] == 1} {
                lappend next [lindex $region 0]
                continue
            }
            set ordered [bisection_order $region]
            set count [expr {([llength $ordered] + $trunk_fanout - 1) / $trunk_fanout}]
            # A region whose nets would be shorter than the trunk's minimum
            # wire per pin is dealt to fewer, larger nets
            set parts [deal_region $ordered $count $part_weight]
            while {$count > 1 && [shortest_per_pin $parts] < $trunk_min_per_pin} {
                incr count -1
                set parts [deal_region $ordered $count $part_weight]
                incr merged
            }
            foreach part_entry $parts {
                lassign $part_entry members x y
                set name clock_trunk_${port}_${level}_$index
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [trunk_master [trunk_load $members $x $y]]] $name]
                set net [odb::dbNet_create $block clock_trunk_net_${port}_${level}_$index]
                $net setSigType CLOCK
                connect_sinks $members $net
                [$buffer findITerm Y] connect $net
                [$buffer findITerm A] connect $port_net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend next [list [$buffer findITerm A] $x $y]
                incr index
            }
        }
        lappend counts $index
        set sinks $next
        if {$port eq "clk" && $level == $macro_level} {
            lappend sinks {*}[macro_sinks $port_net]
        }
    }

    # The last level's one buffer is the root
    set root [[lindex $sinks 0 0] getInst]
    dict set root_nets $port [[$root findITerm Y] getNet]
    puts "clock: $port trunk of $level levels, buffers by level from the leaves: [join $counts {, }], root [$root getName]"
    puts "clock: $port trunk: $merged nets fewer in regions whose nets would have had under $trunk_min_per_pin um of wire per pin"

    # A port buffer near the clock pin drives the wire to the root. The
    # SDC's port driver, a BUFx4, driving the 59 um from the west pin to the
    # root gave the root's input 64 ps at SS in signoff-10. The buffer stands
    # 12 um inside the edge, so the port net keeps its wire on the trunk
    # layers.
    if {$port eq "clk"} {
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set die [$block getDieArea]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set inset [expr {12 * $dbu}]
        set x [expr {min(max($pin_x, [$die xMin] + $inset), [$die xMax] - $inset)}]
        set y [expr {min(max($pin_y, [$die yMin] + $inset), [$die yMax] - $inset)}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_port_$port]
        set net [odb::dbNet_create $block clock_port_net_$port]
        $net setSigType CLOCK
        [$root findITerm A] disconnect
        [$root findITerm A] connect $net
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $port_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "clock: $port port buffer [$buffer getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
    }
}

