# Die-wide M2 to M4 signal guide density on a grid of S x S um windows (guide
# area over window area): the hottest windows with their cell area. GRT=1
# routes a clock-stage database globally first, with the route stage's
# layer adjustments.
#   BLOCK_SETUP=flow/rtt/setup.tcl DATABASE=stage.odb [GRT=1] [S=2.16] openroad -exit -no_init scripts/guide_hotspots.tcl
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(GRT)]} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    set_global_routing_layer_adjustment M2-M4 0.3
    set_global_routing_layer_adjustment M5 0.1
    set_global_routing_layer_adjustment M6 0.0
    set_global_routing_layer_adjustment M7 0.1
    global_route -congestion_iterations 20 -allow_congestion
}
set S [expr {[info exists ::env(S)] ? $::env(S) : 2.16}]
set s [expr {round($S * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]; set y0 [$core yMin]
set nx [expr {[$core dx] / $s}]; set ny [expr {[$core dy] / $s}]
array set g {}
array set c {}
proc addbox {arr box} {
    upvar #0 $arr a
    global s x0 y0 nx ny
    set i1 [expr {max(0, ([$box xMin] - $x0) / $s)}]; set i2 [expr {min($nx - 1, ([$box xMax] - 1 - $x0) / $s)}]
    set j1 [expr {max(0, ([$box yMin] - $y0) / $s)}]; set j2 [expr {min($ny - 1, ([$box yMax] - 1 - $y0) / $s)}]
    for {set i $i1} {$i <= $i2} {incr i} {
        set l [expr {$x0 + $i * $s}]
        set w [expr {min([$box xMax], $l + $s) - max([$box xMin], $l)}]
        if {$w <= 0} continue
        for {set j $j1} {$j <= $j2} {incr j} {
            set b [expr {$y0 + $j * $s}]
            set h [expr {min([$box yMax], $b + $s) - max([$box yMin], $b)}]
            if {$h <= 0} continue
            if {[info exists a($i,$j)]} { set a($i,$j) [expr {$a($i,$j) + double($w) * $h}] } else { set a($i,$j) [expr {double($w) * $h}] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in {M2 M3 M4}} { addbox g [$guide getBox] }
    }
}
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [string match TAP* [$m getName]] || [string match *FILL* [$m getName]]} continue
    addbox c [$inst getBBox]
}
set area [expr {double($s) * $s}]
set rows {}
foreach k [array names g] {
    set cell [expr {[info exists c($k)] ? $c($k) / $area : 0.0}]
    lappend rows [list [expr {$g($k) / $area}] $k $cell]
}
set rows [lsort -real -decreasing -index 0 $rows]
set n [llength $rows]
puts "hot: $n windows of $S um"
foreach q {0 9 49 99 199 499} {
    if {$q < $n} { puts [format "hot: rank %d guide layers %.2f" [expr {$q + 1}] [lindex $rows $q 0]] }
}
foreach r [lrange $rows 0 14] {
    lassign $r d k cell
    lassign [split $k ,] i j
    puts [format "hot: %.2f at x %.1f y %.1f, cells %.0f%%" $d [expr {($x0 + ($i + 0.5) * $s) / double($dbu)}] [expr {($y0 + ($j + 0.5) * $s) / double($dbu)}] [expr {100 * $cell}]]
}
