# Router markers against the supply stacks, and what stands in a patch
#   DATABASE=stage.odb MARKERS=report.rpt [PATCH="x1 y1 x2 y2"] openroad -exit -no_init scripts/stack_markers.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Markers
set file [open $::env(MARKERS)]
set text [read $file]
close $file
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set listed [regexp -all {violation type:} $text]
set read 0
set supply 0
foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    incr read
    set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
    set names [lmap source $sources {regsub {^net:} [string map {\\ ""} $source] ""}]
    if {[lsearch -regexp $names {^(VDD|VSS)$}] >= 0} {
        incr supply
    }
    puts "marker: $type $layer ($x1, $y1) [join $names { }]"

    # Pins of the marker's signal nets within 2 um of it
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
            if {$distance > 2.0} continue
            set inst [$iterm getInst]
            puts [format "  pin %s/%s %s, %.2f um away" [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $distance]
        }
    }

    # Cells under it
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x || [$box yMin] > $y + 100 || [$box yMax] < $y - 100} continue
        puts "  under [$inst getName] [[$inst getMaster] getName]"
    }
}
if {$read != $listed} {
    error "stack_markers: read $read of $listed markers"
}
puts "stack_markers: $read markers, $supply against VDD or VSS"

# Patch: share of cell area, and the clock stage's cells by kind
if {![info exists ::env(PATCH)]} {
    exit 0
}
lassign [lmap value $::env(PATCH) {expr {round($value * $dbu)}}] left bottom right top
set area 0
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match *FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
    if {$width <= 0 || $height <= 0} continue
    set area [expr {$area + double($width) * $height}]
    set name [$inst getName]
    if {[string match ICG* [$master getName]]} {
        dict incr kinds gates
    } elseif {[string match clock_trunk* $name]} {
        dict incr kinds trunk
    } elseif {[string match clock_leaf* $name]} {
        dict incr kinds leaf
    } elseif {[string match hold* $name]} {
        dict incr kinds hold
    } else {
        dict incr kinds other
    }
}
set share [expr {100.0 * $area / (double($right - $left) * ($top - $bottom))}]
puts [format "stack_markers: patch %s, cell area %.1f%%, cells %s" $::env(PATCH) $share $kinds]
