# Cell area and signal guide density (guide area over window area, by layer)
# in the counter table's read-mux patch and beside it, against the die
#   BLOCK_SETUP=flow/rtt/setup.tcl DATABASE=stage.odb [GRT=1] openroad -exit -no_init scripts/patch_density.tcl
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set windows {patch {49.5 75.5 56.2 102.5} west {43.0 75.5 49.5 102.5} east {56.2 75.5 62.7 102.5}}
proc dget {d k} { if {[dict exists $d $k]} { return [dict get $d $k] }; return 0.0 }
proc clip {box l b r t} {
    set w [expr {min([$box xMax], $r) - max([$box xMin], $l)}]
    set h [expr {min([$box yMax], $t) - max([$box yMin], $b)}]
    if {$w <= 0 || $h <= 0} { return 0.0 }
    return [expr {double($w) * $h}]
}
if {[info exists ::env(GRT)]} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    set_global_routing_layer_adjustment M2-M4 0.3
    set_global_routing_layer_adjustment M5 0.1
    set_global_routing_layer_adjustment M6 0.0
    set_global_routing_layer_adjustment M7 0.1
    global_route -congestion_iterations 20 -allow_congestion
}
set core [$block getCoreArea]
foreach {name w} $windows {
    lassign [lmap v $w {expr {round($v * $dbu)}}] l b r t
    set area 0.0
    set n 0
    foreach inst [$block getInsts] {
        set m [$inst getMaster]
        if {[$m isBlock] || [string match TAPCELL* [$m getName]] || [string match *FILL* [$m getName]]} continue
        set a [clip [$inst getBBox] $l $b $r $t]
        if {$a > 0} { set area [expr {$area + $a}]; incr n }
    }
    set warea [expr {double($r - $l) * ($t - $b)}]
    puts [format "patch: %s cells %d area %.1f%%" $name $n [expr {100.0 * $area / $warea}]]
    dict set wa $name [list $l $b $r $t $warea]
}
# Guides: clipped guide area by layer over the window's area; the die's
# figure is over the whole core, macros included
set tech [ord::get_db_tech]
set g [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set lay [[$guide getLayer] getName]
        set box [$guide getBox]
        foreach {name w} $wa {
            lassign $w l b r t warea
            set a [clip $box $l $b $r $t]
            if {$a > 0} { dict set g $name,$lay [expr {[dget $g $name,$lay] + $a}] }
        }
        set a [clip $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
        dict set g die,$lay [expr {[dget $g die,$lay] + $a}]
    }
}
set carea [expr {double([$core dx]) * [$core dy]}]
foreach lay {M2 M3 M4 M5} {
    set line "guides: $lay die [format %.2f [expr {[dget $g die,$lay] / $carea}]]"
    foreach {name w} $wa {
        append line " $name [format %.2f [expr {[dget $g $name,$lay] / [lindex $w 4]}]]"
    }
    puts $line
}
