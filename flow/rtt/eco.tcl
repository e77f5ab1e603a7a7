# ECO round of rtt on a routed database: ECO_DB in, ECO_PATCH applied, ECO_OUT written
#   openroad -exit -no_init flow/rtt/eco.tcl (with BLOCK_SETUP and the three set)
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin eco

flow_read_kit $corners
flow_read_db $::env(ECO_DB)
set ::clock_tree_built 1
flow_read_sdc $sdc_func
set_dont_use $dont_use

# Extracted parasitics of the start, one file a corner, when sign-off left them
foreach corner $corners {
    set spef build/signoff/$design/parasitics/$corner.spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
    } else {
        estimate_parasitics -global_routing
    }
}

# Unchanged cells stay where they are; only new and resized cells move
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}

remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)

foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved are routed again
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L]
global_connect

flow_report eco
flow_stage_end [file tail $::env(ECO_OUT)]
