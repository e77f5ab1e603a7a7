# Final stage: fill, supplies, hand-off views, timing on extracted parasitics
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin final

flow_read_kit $corners
flow_read_db $build_dir/5_clear.odb
set ::clock_tree_built 1
flow_read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Figures before fill
lassign [flow_cell_summary] counts areas
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
dict for {kind area} $areas { set used [expr {$used + $area}] }
puts [format "flow: %s, %.0f um2 of cells and macros, %.1f%% of the core" $counts $used [expr {100 * $used / $core_area}]]
report_design_area

# Every row is filled. Plain fillers only, because the decap cells carry M1
# inside them and would meet the routed wires. The placer matches a filler's
# threshold implant to its neighbours', and the taps are RVT, so every
# loaded flavour's fillers are offered.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
check_placement -verbose

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Hand-off views, written before extraction, which drops the router's patches
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Extraction with the kit's rules, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
# Port budgets again from the clock arrival on the extracted wires
flow_read_sdc $sdc_func
set_propagated_clock [all_clocks]

flow_report 6_final
set path $build_dir/reports/6_final_corners.rpt
file delete $path
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
        puts [format "flow: %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $check $wns $tns]
    }
    tee -file $path -append -quiet "report_checks -scenes $corner -path_delay min_max -group_path_count 3 -format full_clock_expanded"
}
report_clock_skew

# Clock transitions on the extracted wires at every input of the clock
# network, registers, gates, macros and the trunk's own buffers alike
set block [ord::get_db_block]
set queue [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
set seen [dict create]
set clock_pins {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend clock_pins [list [get_full_name $pin] [get_property $pin slew_max]]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
set clock_pins [lsort -real -decreasing -index 1 $clock_pins]
set over 0
foreach entry $clock_pins {
    if {[lindex $entry 1] > 60.0} { incr over }
}
puts [format "flow: clock network inputs at SS: %d of %d over 60 ps, worst %.1f ps at %s" \
    $over [llength $clock_pins] [lindex $clock_pins 0 1] [lindex $clock_pins 0 0]]

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "flow: final done in %.0f s, peak memory %s" $seconds [flow_peak_memory]]
