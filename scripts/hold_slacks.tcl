# FF hold slack of every register data pin on one stage's database and
# parasitics (HOLD_STAGE cts, grt or extracted), for pairing the stages' views
# of the same endpoints: HOLD_BUILD, HOLD_OUT, and HOLD_DB and HOLD_SPEF when extracted
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
source flow/lib/clock_guides.tcl
source flow/rtt/clock_wire.tcl

set stage $::env(HOLD_STAGE)
set source_dir $::env(HOLD_BUILD)
# The route stage's trunk estimate is written for both corners
set kit_corners FF
if {$stage eq "grt"} {
    set kit_corners {SS FF}
}
flow_read_kit $kit_corners
set ::clock_tree_built 1

switch $stage {
    cts {
        flow_read_db $source_dir/4_cts.odb
        clock_wire_rc
        flow_read_sdc $sdc_func
        estimate_parasitics -placement
    }
    grt {
        flow_read_db $source_dir/5_grt.odb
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
        set_propagated_clock [all_clocks]
        set trunk_estimate [file rootname $::env(HOLD_OUT)]_trunk
        foreach corner $kit_corners {
            file copy -force $source_dir/5_trunk_estimate_$corner.spef ${trunk_estimate}_$corner.spef
        }
        clock_trunk_parasitics $trunk_estimate $kit_corners
        flow_read_sdc $sdc_func
        set_propagated_clock [all_clocks]
    }
    extracted {
        flow_read_db $source_dir/$::env(HOLD_DB)
        read_spef -corner FF $source_dir/$::env(HOLD_SPEF)
        flow_read_sdc $sdc_func
        set_propagated_clock [all_clocks]
    }
}

set out [open $::env(HOLD_OUT) w]
set count 0
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    set cell [get_cells -of_objects $pin]
    puts $out "[get_full_name $pin] [format %.2f $slack] [get_property $cell ref_name]"
    incr count
}
close $out
puts "hold_slacks: $count pins from $stage"
