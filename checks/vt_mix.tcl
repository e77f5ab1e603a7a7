# SLVT share of the standard cells of an rtt database
#   VT_MIX_DB=build/rtt/4_cts.odb openroad -exit -no_init checks/vt_mix.tcl
# Without VT_MIX_DB the latest stage database in build/rtt is read.

set ::env(BLOCK_SETUP) [expr {[info exists ::env(BLOCK_SETUP)] ? $::env(BLOCK_SETUP) : "flow/rtt/setup.tcl"}]
source $::env(BLOCK_SETUP)
set slvt_limit_pct 32.0

proc finish {verdict detail} {
    puts "vt_mix: $verdict $detail"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[info exists ::env(VT_MIX_DB)]} {
    set database $::env(VT_MIX_DB)
} else {
    set database ""
    foreach stage {6_final 5_route 4_cts 3_place 2_floorplan} {
        if {[file exists $build_dir/$stage.odb]} {
            set database $build_dir/$stage.odb
            break
        }
    }
}
if {$database eq "" || ![file exists $database]} {
    finish FAIL "no database to read ([expr {$database eq {} ? "none in $build_dir" : $database}])"
}

read_db $database
set block [ord::get_db_block]

# Count by flavour
# Taps, fill and decaps are left out, as are the macros. Tie cells count.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set excluded 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr excluded
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { lappend unknown $name }
    }
}

set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
puts [format "vt_mix: %s: %d cells, SLVT %d, LVT %d, RVT %d; %d taps, fill and decaps not counted" \
    $database $total [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] $excluded]
if {[llength $unknown]} {
    finish FAIL "[llength $unknown] cells of no known flavour: [join [lrange [lsort -unique $unknown] 0 4] {, }]"
}
if {$total == 0} {
    finish FAIL "no standard cells in $database"
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set figure [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $share $total $slvt_limit_pct]
if {$share <= $slvt_limit_pct} {
    finish PASS $figure
}
finish FAIL $figure
