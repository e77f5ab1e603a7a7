# Clock trees of rtt: clk from its west pin, ring_clk from its north pin

# Trunks on M5 to M7, estimated at M5's resistance
source $grade_dir/clock_layers.tcl

# The tree builder would give the SRAMs a macro tree of their own, clocked far
# from their flops. Their clock pins leave the net while the trees are built
# and join an early tap after.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# Gates whose registers spread over more than 10 um are cloned, one clone
# for each part of a split along the longer side, so that no gate drives a
# wire long enough to need a repeater. With one gate for a 45-flop link
# entry, two repeaters below it made those flops 110 ps later than the rest.
set gate_span [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
proc gate_groups {iterms span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || max($width, $height) <= $span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [gate_groups $first $span] [gate_groups $second $span]]
}
# Each gate, the first included, then sits at the middle of its registers:
# placed by its enable logic, a gate of signoff-3 could be 70 um from its
# registers, and the 55 long gated wires that got repeaters made 215 gated
# registers 60 to 80 ps later than the rest of the gated registers.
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
puts "clock: $clones gate clones for registers over 10 um apart, $moved gates moved to the middle of their registers"
detailed_placement

# Clock gates drive their registers directly, sized by the number of
# registers, so the tree builder gets only the root nets and builds no tree
# below a gate
set gate_sizes {6 ICGx3_ASAP7_75t_L 16 ICGx4_ASAP7_75t_L 1000 ICGx8DC_ASAP7_75t_L}
set sized [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    foreach {limit master_name} $gate_sizes {
        if {$loads <= $limit} break
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
    }
    dict incr sized $master_name
}
puts "clock: gates by size: $sized"

set root_nets [lmap port {clk ring_clk} {[[$block findBTerm $port] getNet] getName}]

# The gates join the registers' tree as sinks, so that the gated registers
# come one gate delay after the others. With insertion delays on, the
# builder gave the gates a tree of their own, balanced by levels only, and
# the gated registers came 290 ps ahead. No non-default rule:
# the double-spaced trunks slowed global and detailed routing, and the clock
# limits are met without it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets $root_nets \
    -no_insertion_delay

# Early tap: one buffer for each bank stack and one for the descriptors, fed
# from the net below the root buffer, so that the SRAM inputs meet their 50 ps
# hold with few buffers and the read data leaves early
set clock_net [[$block findBTerm clk] getNet]
set root_net ""
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { set root_net [$output getNet] }
        }
    }
}
if {$root_net eq ""} {
    error "clock: no root buffer on clk"
}

set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach entry $macro_clocks {
    lassign $entry inst net
    if {[$net getName] ne [$clock_net getName]} {
        error "clock: [$inst getName] is clocked by [$net getName]"
    }
    set box [$inst getBBox]
    set master_name [[$inst getMaster] getName]
    dict lappend groups "$master_name [$box xMin]" $inst
}

# Each group gets a trunk buffer at the middle of its clock pins, and each
# macro a leaf buffer beside its pin. One buffer for a whole stack gave 234 ps
# of slew at the far banks' clock pins.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {group insts} $groups {
    set trunk [odb::dbInst_create $block $trunk_master clock_macro_tap_$index]
    set trunk_net [odb::dbNet_create $block clock_macro_tap_net_$index]
    [$trunk findITerm A] connect $root_net
    [$trunk findITerm Y] connect $trunk_net
    set x 0
    set y 0
    set leaf_index 0
    foreach inst $insts {
        set pin_box [[$inst findITerm clk] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set leaf [odb::dbInst_create $block $leaf_master clock_macro_leaf_${index}_$leaf_index]
        set leaf_net [odb::dbNet_create $block clock_macro_leaf_net_${index}_$leaf_index]
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm Y] connect $leaf_net
        [$inst findITerm clk] connect $leaf_net
        $leaf setLocation $pin_x $pin_y
        $leaf setPlacementStatus PLACED
        incr x $pin_x
        incr y $pin_y
        incr leaf_index
    }
    $trunk setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
    $trunk setPlacementStatus PLACED
    incr index
}
puts "clock: [llength $macro_clocks] SRAM clock pins on $index early taps from [$root_net getName], one leaf buffer each"
