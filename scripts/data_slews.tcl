# SS transition of every data input pin, on one stage's database and
# parasitics (SLEW_STAGE: grt or extracted), written as pin, slew in ps and
# driving net to SLEW_OUT, for setting the slew repair margins
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
source flow/lib/clock_guides.tcl
source flow/rtt/clock_wire.tcl

set stage $::env(SLEW_STAGE)
set source_dir $::env(SLEW_BUILD)
flow_read_kit {SS FF}
set ::clock_tree_built 1

switch $stage {
    grt {
        flow_read_db $source_dir/$::env(SLEW_DB)
        clock_wire_rc
        flow_scale_wire_capacitance $wire_capacitance_scale
        set_routing_layers -signal $min_signal_layer-$max_signal_layer
        source $grade_dir/clock_layers.tcl
        set_global_routing_layer_adjustment M2-M4 0.3
        set_global_routing_layer_adjustment M5 0.1
        set_global_routing_layer_adjustment M6 0.0
        set_global_routing_layer_adjustment M7 0.1
        global_route -allow_congestion
        flow_read_sdc $sdc_func
        set trunk_estimate [file rootname $::env(SLEW_OUT)]_trunk
        foreach corner {SS FF} {
            file copy -force $source_dir/5_trunk_estimate_$corner.spef ${trunk_estimate}_$corner.spef
        }
        clock_trunk_parasitics $trunk_estimate {SS FF}
        flow_read_sdc $sdc_func
    }
    placement {
        flow_read_db $source_dir/$::env(SLEW_DB)
        clock_wire_rc
        flow_read_sdc $sdc_func
        estimate_parasitics -placement
    }
    extracted {
        flow_read_db $source_dir/$::env(SLEW_DB)
        foreach corner {SS FF} {
            read_spef -corner $corner $source_dir/$::env(SLEW_SPEF)
        }
        flow_read_sdc $sdc_func
    }
}

# Data pins only: the clock network has a limit and a check of its own
set block [ord::get_db_block]
set clock_nets [dict create]
set queue [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set next [clock_tree_cell [$iterm getInst]]
        if {$next ne ""} {
            lappend queue $next
        }
    }
}

set_cmd_units -time ps
set out [open $::env(SLEW_OUT) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        puts $out "$name [format %.1f $slew] [$net getName] [[[$iterm getInst] getMaster] getName]"
        incr count
    }
}
close $out
puts "data_slews: $count pins from $stage"
