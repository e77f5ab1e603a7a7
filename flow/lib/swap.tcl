# Threshold stage on the routed database: setup and slews repaired on the
# extracted parasitics by swapping cells between the LVT and SLVT flavours
# only. A flavour swap keeps the cell's outline, pins and obstructions (only
# the implant differs), so no wire is touched and the extraction stays valid.
# Every other kind of repair needs the wires routed again, which the repair
# stage (make repair) does and which this stage leaves alone.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin swap

flow_read_kit $corners
flow_read_db $build_dir/5_route.odb
set_dont_use $dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]

# The kit has one set of extraction rules, so every corner reads the same
# file. The SDC is read after it, since the port budgets count from the
# clock arrival on the extracted wires.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
flow_read_sdc $sdc_func
set_propagated_clock [all_clocks]

proc swap_figures {label} {
    set ss [sta::find_scene SS]
    set ff [sta::find_scene FF]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $ff min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]
    set slews [sta::max_slew_violation_count]
    puts [format "flow: swap %s: SS setup %.1f ps (TNS %.1f), FF hold %.1f ps (TNS %.1f), %d slews over the limit" \
        $label $setup $setup_tns $hold $hold_tns $slews]
    return [list $setup $hold $slews]
}

# Outline, place and flavour of every cell before the swaps
proc swap_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set state [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# The other flavour's twin of a cell, or "" if the cell has none
proc swap_twin {master_name flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem old]} {
        return ""
    }
    if {$old eq $flavour} {
        return ""
    }
    if {[[ord::get_db] findMaster $stem$flavour] eq "NULL"} {
        return ""
    }
    return $stem$flavour
}

set before [swap_state $block]
lassign [swap_figures before] setup_before hold_before slews_before

# Setup: every LVT cell on a path short of the margin takes the SLVT
# flavour, from the launching register to the endpoint, in rounds until no
# such path has a cell left to swap. The clock network is left alone, so
# the skew stays. The resizer's own swap move crashed here (signal 11 in
# dbInst::swapMaster) on parasitics read from SPEF.
proc swap_setup_round {block margin} {
    set swapped 0
    set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}] -corner SS]
    foreach path_end $path_ends {
        set data 0
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {!$data} {
                # The data path begins at the launching register's clock pin
                if {[string match */CLK $name] && ![string match ICG* [get_name [[$pin instance] liberty_cell]]]} {
                    set data 1
                }
                if {!$data && [$pin is_top_level_port]} {
                    # An input port starts a data path at once
                    set data 1
                }
                if {!$data} continue
            }
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} continue
            set twin [swap_twin [[$inst getMaster] getName] SL]
            if {$twin eq ""} continue
            set ::swap_from([$inst getName]) [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster $twin]
            incr swapped
        }
    }
    return $swapped
}
for {set round 1} {$round <= 10} {incr round} {
    set swapped [swap_setup_round $block $swap_setup_margin]
    puts "flow: swap setup round $round: $swapped cells to SLVT"
    if {!$swapped} break
    swap_figures "after setup round $round"
}

# Slews: the driver of each pin over its limit takes the faster flavour,
# in rounds until none is left to swap
for {set round 1} {$round <= 3} {incr round} {
    tee -variable violators -quiet {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $violators "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
        if {$pin eq ""} {
            continue
        }
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend drivers [sta::sta_to_db_inst [$driver instance]]
            }
        }
    }
    set swapped 0
    foreach inst [lsort -unique $drivers] {
        if {$inst eq "NULL"} continue
        set twin [swap_twin [[$inst getMaster] getName] SL]
        if {$twin eq ""} continue
        set ::swap_from([$inst getName]) [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
    }
    puts "flow: swap slew round $round: $swapped drivers to SLVT"
    if {!$swapped} break
    swap_figures "after slew round $round"
}

# Nothing but flavours may have changed
set after [swap_state $block]
set changed 0
dict for {name was} $before {
    if {![dict exists $after $name]} {
        error "flow: swap removed $name"
    }
    set now [dict get $after $name]
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
        error "flow: swap moved or reshaped $name: $was -> $now"
    }
    if {[lindex $was 0] ne [lindex $now 0]} {
        if {[regsub {_(L|SL)$} [lindex $was 0] {}] ne [regsub {_(L|SL)$} [lindex $now 0] {}]} {
            error "flow: swap changed $name from [lindex $was 0] to [lindex $now 0]"
        }
        incr changed
    }
}
if {[dict size $after] != [dict size $before]} {
    error "flow: swap added [expr {[dict size $after] - [dict size $before]}] cells"
}
puts "flow: swap changed the flavour of $changed cells and nothing else"

lassign [swap_figures after] setup_after hold_after slews_after
flow_stage_end 5_swap.odb
