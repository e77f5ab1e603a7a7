# Repair stage on the routed database: slews, setup and hold on extracted
# parasitics in rounds, each legalised, routed again where it changed and
# extracted afresh.
#
# With REPAIR_STAGE=eco it is the hold and slew ECO in the chain to the GDS:
# it starts from the threshold stage's database, whose wires are those of
# the route stage, repairs slews and hold only (setup is the threshold
# stage's), and writes 5_eco.odb, or the database it started from when
# nothing needs repair.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
set repair_name repair
set repair_start $build_dir/5_route.odb
set repair_moves {-setup -hold -setup_margin 5 -hold_margin 2}
set rounds 3
if {[info exists ::env(REPAIR_STAGE)] && $::env(REPAIR_STAGE) eq "eco"} {
    set repair_name eco
    set repair_start $build_dir/5_swap.odb
    # Hold is repaired to 4 ps on estimated wires: with 2 ps, signoff-15's
    # ECO rounds met FF hold on their extraction at -0.3, -1.2 and +0.6 ps
    set repair_moves {-hold -hold_margin 4}
    set rounds 4
}
flow_stage_begin $repair_name

flow_read_kit $corners
flow_read_db $repair_start
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $grade_dir/clock_layers.tcl
# The global router counts the routed wires as used tracks, so the route
# stage's layer adjustments would count them twice: with those, nets of the
# repair took detours of up to seven times their length around the channels
# between the bank stacks.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.0
set block [ord::get_db_block]
set ::clock_tree_built 1
# Clock trunk nets, whose wires the route stage held on M5 to M7: a marker
# between one and another net routes the other net again, since a trunk net
# routed again on its own guides leaves the trunk layers (signoff-15's first
# ECO round took clock_trunk_net_clk_1_160 from 98.8% to 82.1%)
source flow/lib/clock_guides.tcl
set repair_trunks [dict create]
foreach net [clock_gate_nets $block] {
    dict set repair_trunks [$net getName] 1
}

# The kit has one set of extraction rules, so every corner reads the same
# file. The SDC is read again after it, since the port budgets count from
# the clock arrival on the extracted wires. Nets that the repair changes are
# estimated from their placement until the next extraction: estimates from
# the global route stopped repair_design with RSZ-0074 on a net whose new
# route did not reach every pin.
proc repair_read_parasitics {spef} {
    global corners sdc_func
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    flow_read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    est::set_parasitics_src placement
}

# Extraction runs in a session of its own on a copy of the database
proc repair_extract {database spef} {
    global build_dir
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $spef
    set log $build_dir/logs/[file rootname [file tail $database]]_extract.log
    exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/lib/extract.tcl >& $log
    unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
}

# Slack at SS and FF, slews over the limit, and one figure for what is left:
# the negative slack of setup and hold in ps plus one for each slew
proc repair_figures {} {
    global corners
    set figures [dict create left 0.0]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
            dict set figures $corner $check [list $wns $tns]
            dict set figures left [expr {[dict get $figures left] - $tns}]
        }
    }
    set slews [sta::max_slew_violation_count]
    dict set figures slews $slews
    dict set figures left [expr {[dict get $figures left] + $slews}]
    return $figures
}

proc repair_report_figures {label figures} {
    lassign [dict get $figures SS setup] ss_wns ss_tns
    lassign [dict get $figures FF hold] ff_wns ff_tns
    puts [format "flow: %s: SS setup %.1f ps (TNS %.1f), FF hold %.1f ps (TNS %.1f), %d slews over the limit" \
        $label $ss_wns $ss_tns $ff_wns $ff_tns [dict get $figures slews]]
}

# Shapes of a master's pins and obstructions on the metal and cut layers. A
# swap of threshold voltage changes only the implant, so the wires on such a
# cell stay.
proc repair_footprint {master_name} {
    global footprints
    if {![info exists footprints($master_name)]} {
        set master [[ord::get_db] findMaster $master_name]
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes [$mterm getName] [repair_boxes [$mpin getGeometry]]
            }
        }
        lappend shapes OBS [repair_boxes [$master getObstructions]]
        set footprints($master_name) $shapes
    }
    return $footprints($master_name)
}

proc repair_boxes {boxes} {
    set shapes {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $shapes
}

# Where a cell stands, what it is and what it connects
proc repair_signature {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]
}

proc repair_add_net {dirty_name block net_name} {
    upvar 1 $dirty_name dirty
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty $net_name $net
    }
}

# Routed nets whose wire ends on one of their pins exactly on the edge of a
# router window that holds none of that pin's access points. The router
# reads every such wire in the full passes of an incremental route, in
# windows of 7 gcells at offsets of 0, -2 and -5 gcells (-6 in later passes),
# and stops with DRT-1231 on that pin. Seen on scan flops whose SI pin is
# reached on its M2 shape, 2 nm of which cross the edge of a window.
proc repair_stranded_nets {block skip} {
    set xs [[$block getGCellGrid] getGridX]
    set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set window [expr {7 * $step}]
    set stranded {}
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} {
            continue
        }
        # Pin shapes on routing layers and preferred access points, placed
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            # Access points are kept in the oriented cell from its lower
            # left corner, shapes in the master from its origin
            lassign [$inst getLocation] left bottom
            set points {}
            foreach access [$iterm getPrefAccessPoints] {
                lassign [$access getPoint] x y
                lappend points [expr {$left + $x}] [expr {$bottom + $y}]
            }
            if {$points eq ""} {
                continue
            }
            lassign [[$inst getTransform] getOffset] origin_x origin_y
            set sign_x [expr {[$inst getOrient] in {MY R180} ? -1 : 1}]
            set sign_y [expr {[$inst getOrient] in {MX R180} ? -1 : 1}]
            set boxes {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set x1 [expr {$origin_x + $sign_x * [$box xMin]}]
                    set x2 [expr {$origin_x + $sign_x * [$box xMax]}]
                    set y1 [expr {$origin_y + $sign_y * [$box yMin]}]
                    set y2 [expr {$origin_y + $sign_y * [$box yMax]}]
                    lappend boxes [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
                }
            }
            lappend pins $boxes $points
        }
        if {$pins eq ""} {
            continue
        }

        # Ends of segments and vias by layer
        set ends {}
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            set point [$path cget -point]
            lappend ends [[$path cget -layer] getName] [$point getX] [$point getY]
            while {[$path_itr getNextShape $shape]} {
                set point [$shape cget -point]
                set via [[$shape cget -shape] getTechVia]
                if {$via ne "NULL"} {
                    lappend ends [[$via getBottomLayer] getName] [$point getX] [$point getY]
                    lappend ends [[$via getTopLayer] getName] [$point getX] [$point getY]
                }
                lappend ends [[$shape cget -layer] getName] [$point getX] [$point getY]
            }
        }

        set found 0
        foreach {boxes points} $pins {
            foreach {layer x y} $ends {
                foreach {box_layer x1 y1 x2 y2} $boxes {
                    if {$box_layer ne $layer || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
                        continue
                    }
                    foreach offset {0 -2 -5 -6} {
                        set shift [expr {$offset * $step}]
                        set wx [expr {$x - $shift}]
                        set wy [expr {$y - $shift}]
                        if {$wx % $window != 0 && $wy % $window != 0} {
                            continue
                        }
                        foreach kx [repair_windows $wx $window] {
                            foreach ky [repair_windows $wy $window] {
                                set held 0
                                foreach {ax ay} $points {
                                    if {$kx in [repair_windows [expr {$ax - $shift}] $window]
                                        && $ky in [repair_windows [expr {$ay - $shift}] $window]} {
                                        set held 1
                                    }
                                }
                                if {!$held} {
                                    set found 1
                                }
                            }
                        }
                    }
                }
            }
        }
        if {$found} {
            lappend stranded [$net getName]
        }
    }
    return $stranded
}

# The router keeps the markers of its earlier runs in the same session and
# lists them again, so a marker is counted once for each place
proc repair_marker_count {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set places [dict create]
    foreach {match type place} [regexp -all -inline {violation type: ([^\n]*)\n[^\n]*\n\s*bbox = ([^\n]*)} $text] {
        dict set places "$type $place" 1
    }
    return [dict size $places]
}

# Router windows whose closed span holds a coordinate
proc repair_windows {value window} {
    set index [expr {$value / $window}]
    if {$value % $window == 0} {
        return [list [expr {$index - 1}] $index]
    }
    return [list $index]
}

# Drivers of data nets whose loads stay over the slew limit, less a margin,
# after repair_design, sized up in steps on the parasitics that the round
# started from. repair_design judges a net by the estimate of its placement:
# in signoff-13 it found net19198 (a BUFx3 driving 52 um down the central
# strip) over the limit on the extracted wires, 130.3 ps at SS as in the
# sign-off, and left it as it was in both rounds. On those wires a BUFx4f
# gave 117.5 ps, a BUFx6f 106.0 ps and a BUFx12f 96.5 ps. A driver gets the
# smallest drive of its function and threshold voltage that brings its
# slowest load under the target, or the strongest there is.
proc repair_drive_strength {master_name} {
    if {![regexp {^(.+?)x(p?)([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> function point digits fast suffix]} {
        return ""
    }
    set drive [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
    return [list $function $suffix $drive]
}

proc repair_stronger_masters {master_name} {
    global dont_use stronger_masters
    if {[info exists stronger_masters($master_name)]} {
        return $stronger_masters($master_name)
    }
    set stronger {}
    set own [repair_drive_strength $master_name]
    if {$own ne ""} {
        lassign $own function suffix drive
        set own_master [[ord::get_db] findMaster $master_name]
        set own_pins [lsort [lmap mterm [$own_master getMTerms] {$mterm getName}]]
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                set other [repair_drive_strength $name]
                if {$other eq "" || [lindex $other 0] ne $function || [lindex $other 1] ne $suffix
                    || [lindex $other 2] <= $drive} {
                    continue
                }
                set barred 0
                foreach pattern $dont_use {
                    if {[string match $pattern $name]} {
                        set barred 1
                    }
                }
                if {$barred || [lsort [lmap mterm [$master getMTerms] {$mterm getName}]] ne $own_pins} {
                    continue
                }
                lappend stronger [list $name [lindex $other 2] [$master getWidth]]
            }
        }
    }
    set stronger_masters($master_name) [lmap entry [lsort -real -index 1 [lsort -integer -index 2 $stronger]] {lindex $entry 0}]
    return $stronger_masters($master_name)
}

# Slowest input slew in ps over a net's loads, with the pin
proc repair_net_slew {net} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    return [list $worst $worst_pin]
}

proc repair_slow_drivers {limit margin} {
    set block [ord::get_db_block]
    set target [expr {$limit - $margin}]
    set resized 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} continue
        lassign [repair_net_slew $net] slew pin
        if {$slew <= $limit} continue
        set start_master [[$driver getMaster] getName]
        set best_master $start_master
        set best_slew $slew
        foreach master_name [repair_stronger_masters $start_master] {
            replace_cell [get_cells [$driver getName]] $master_name
            set trial [lindex [repair_net_slew $net] 0]
            if {$trial < $best_slew} {
                set best_master $master_name
                set best_slew $trial
            }
            if {$trial <= $target} break
        }
        if {[[$driver getMaster] getName] ne $best_master} {
            replace_cell [get_cells [$driver getName]] $best_master
        }
        puts [format "flow: slew at %s %.1f ps: driver %s from %s to %s, %.1f ps" \
            $pin $slew [$driver getName] $start_master $best_master $best_slew]
        if {$best_master ne $start_master} {
            incr resized
        }
    }
    return $resized
}

set data_limit ""
foreach line [split [read [open $grade_dir/grade.txt]] \n] {
    regexp {^data_transition_ps ([0-9.]+)$} $line -> data_limit
}
if {$data_limit eq ""} {
    error "flow: no data_transition_ps in $grade_dir/grade.txt"
}

repair_read_parasitics $build_dir/5_route.spef
flow_report 5_${repair_name}_before
set figures [repair_figures]
repair_report_figures "repair before" $figures
set best_round 0
set latest 0
set best_left [dict get $figures left]
set best_database $repair_start
set round_markers [dict create 0 0]
set idle 0

# Rounds go on while something is left, each from the database of the one
# before, and the stage writes the best round's database. A round that gains
# less than 1.0 on the best so far counts as idle, and two idle rounds in a
# row stop the stage; a round that leaves less than the best is kept even so,
# and one that leaves nothing always. In signoff-15's ECO (eco-3, eco-4) the
# first round traded hold misses for slews over the limit (FF hold -1.2 ps
# and 9 slews against -3.4 ps and none), which the next round repaired, and a
# third round that met FF hold (+0.6 ps) was not kept over one at -0.3 ps.
set route_iterations 20
set route_violations_left 50
set markers_report $build_dir/reports/5_route_drc.rpt
# In the chain to the GDS no round may leave a router marker that the route
# stage did not
if {$repair_name eq "eco"} {
    set route_violations_left [expr {[file exists $markers_report] ? [repair_marker_count $markers_report] : 0}]
}
# The marker report of each round, so that the kept round's goes to the
# marker clearing after the ECO stage
set round_reports [dict create 0 $markers_report]
for {set round 1} {$round <= $rounds} {incr round} {
    if {[dict get $figures left] == 0} {
        puts "flow: repair round $round not needed, nothing left to repair"
        break
    }
    set round_start [clock seconds]

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [repair_signature $inst]
    }

    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    # Removing a buffer joins two routed nets, and the incremental global
    # router stopped with GRT-0703 on joining their routes
    repair_timing {*}$repair_moves -max_utilization 75 -skip_buffer_removal
    set drivers [repair_slow_drivers $data_limit 10]
    puts "flow: repair round $round: $drivers drivers sized up for loads over $data_limit ps"

    # Only new and resized cells move in legalisation
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
            set master [lindex [dict get $before $name] 2]
            if {[repair_footprint $master] eq [repair_footprint [[$inst getMaster] getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    # No new cell in the counter table's read-multiplexer patch: in
    # signoff-26 five of the first round's 57 buffers landed there, and the
    # round's route went from 4,338 markers to 489, 460 of them in the patch.
    # With the same round's cells kept out (eco-8) it fell from 1,926 to 6 at
    # the 9th value; with the marker nets left alone instead (eco-7) it stood
    # at 407 at the 16th.
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap v $read_mux_patch {expr {round($v * $dbu)}}] px1 py1 px2 py2
    set patch_blockage [odb::dbBlockage_create $block $px1 $py1 $px2 $py2]
    detailed_placement
    odb::dbBlockage_destroy $patch_blockage
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets of new, removed, resized or moved cells lose their wires, and so
    # do nets that gained or lost a pin
    set dirty [dict create]
    set counts [dict create added 0 removed 0 resized 0 swapped 0 reconnected 0]
    dict for {name old} $before {
        if {[$block findInst $name] eq "NULL"} {
            dict incr counts removed
            foreach {pin net_name} [lindex $old 3] {
                repair_add_net dirty $block $net_name
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set new [repair_signature $inst]
        if {![dict exists $before $name]} {
            dict incr counts added
            foreach {pin net_name} [lindex $new 3] {
                repair_add_net dirty $block $net_name
            }
            continue
        }
        set old [dict get $before $name]
        if {$old eq $new} {
            continue
        }
        lassign $old old_location old_orient old_master old_pins
        lassign $new new_location new_orient new_master new_pins
        if {$old_location ne $new_location || $old_orient ne $new_orient
            || [repair_footprint $old_master] ne [repair_footprint $new_master]} {
            dict incr counts resized
            foreach {pin net_name} [concat $old_pins $new_pins] {
                repair_add_net dirty $block $net_name
            }
            continue
        }
        if {$old_master ne $new_master} {
            dict incr counts swapped
        }
        if {$old_pins ne $new_pins} {
            dict incr counts reconnected
            foreach {pin old_net} $old_pins {pin new_net} $new_pins {
                if {$old_net ne $new_net} {
                    repair_add_net dirty $block $old_net
                    repair_add_net dirty $block $new_net
                }
            }
        }
    }
    # So do the nets named in the markers of the last detailed route
    if {[file exists $markers_report]} {
        set report [open $markers_report]
        set markers [read $report]
        close $report
        foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
            set name [string map {\\ ""} $name]
            if {![dict exists $repair_trunks $name]} {
                repair_add_net dirty $block $name
            }
        }
    }
    # A round that changed no cell, after a route without markers, has
    # nothing to route again
    if {[tcl::mathop::+ {*}[dict values $counts]] == 0 && [dict size $dirty] == 0} {
        global_route -end_incremental
        puts "flow: repair round $round changed no cell, stopping"
        break
    }
    set stranded [repair_stranded_nets $block $dirty]
    foreach name $stranded {
        if {![dict exists $repair_trunks $name]} {
            repair_add_net dirty $block $name
        }
    }
    dict for {name net} $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts [format "flow: repair round %d: %d cells added, %d removed, %d resized or moved, %d swapped in threshold, %d reconnected" \
        $round {*}[dict values $counts]]
    puts "flow: repair round $round reroutes [dict size $dirty] nets, [llength $stranded] of them for pins at a router window's edge"
    set start [clock seconds]
    global_route -end_incremental
    global_connect
    puts "flow: repair round $round global route done in [expr {[clock seconds] - $start}] s"

    # Detailed route of the nets without wires. Should a routed net still
    # stop it with DRT-1231, that net loses its wire too and the route runs
    # again.
    set markers_report $build_dir/reports/5_${repair_name}_${round}_drc.rpt
    set start [clock seconds]
    for {set attempt 1} {1} {incr attempt} {
        set code [catch {
            tee -variable route_log [list detailed_route -output_drc $markers_report \
                -droute_end_iter $route_iterations -verbose 1]
        } message]
        if {!$code} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$pins eq "" || $attempt == 3} {
            error $message
        }
        set destroyed 0
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
            set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
            set wire [$net getWire]
            puts "flow: DRT-1231 at $pin on [expr {$wire eq "NULL" ? "unrouted" : "routed"}] net [$net getName]"
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        if {!$destroyed} {
            write_db $build_dir/5_repair_failed.odb
            error "flow: DRT-1231 on nets without wires, see $build_dir/5_repair_failed.odb"
        }
    }
    puts "flow: repair round $round detailed route done in [expr {[clock seconds] - $start}] s"
    if {![design_is_routed]} {
        error "flow: nets left unrouted in repair round $round"
    }
    # The markers that stay are listed for sign-off rather than stopping the
    # flow, within the same allowance as the route stage. Markers over it
    # count against the round like slews, and the next round routes their
    # nets again: in signoff-14 the first ECO round left 4 markers after a
    # route stage that had left none, and the stage stopped there.
    set violations [repair_marker_count $markers_report]
    puts "flow: repair round $round left $violations routing violations, see $markers_report"
    set extra_markers [expr {max(0, $violations - $route_violations_left)}]
    dict set round_markers $round $extra_markers
    dict set round_reports $round $markers_report

    set database $build_dir/5_${repair_name}_$round.odb
    write_db $database
    set start [clock seconds]
    repair_extract $database [file rootname $database].spef
    repair_read_parasitics [file rootname $database].spef
    puts "flow: repair round $round extraction done in [expr {[clock seconds] - $start}] s"
    set figures [repair_figures]
    dict set figures left [expr {[dict get $figures left] + $extra_markers}]
    repair_report_figures "repair round $round in [expr {[clock seconds] - $round_start}] s" $figures
    if {$extra_markers} {
        puts "flow: repair round $round: $extra_markers routing violations over the route stage's $route_violations_left"
    }
    set latest $round

    set left [dict get $figures left]
    set gain [expr {$best_left - $left}]
    if {$left < $best_left} {
        set best_round $round
        set best_left $left
        set best_database $database
    }
    if {$gain >= 1.0 || $left == 0} {
        set idle 0
    } else {
        incr idle
        puts [format "flow: repair round %d gained %.1f, under 1.0 (idle round %d)" $round $gain $idle]
        if {$idle >= 2} {
            puts "flow: repair stops after two rounds without gain"
            break
        }
    }
}
if {$round > $rounds && [dict get $figures left] > 0} {
    puts "flow: repair stopped after $rounds rounds with violations left"
}

if {[dict get $round_markers $best_round] > 0} {
    error "flow: the best repair round, $best_round, leaves [dict get $round_markers $best_round] routing violations over the route stage's $route_violations_left"
}

flow_report 5_$repair_name
flow_clock_slew_report
set kept_report [dict get $round_reports $best_round]
if {[file exists $kept_report]} {
    file copy -force $kept_report $build_dir/reports/5_${repair_name}_drc.rpt
} else {
    # A route without a marker report leaves none to clear
    close [open $build_dir/reports/5_${repair_name}_drc.rpt w]
}
if {$best_round == $latest} {
    flow_stage_end 5_$repair_name.odb
} else {
    # The last round made it worse, so the best one before it stands
    puts "flow: repair keeps round $best_round, reports above are of round $latest"
    file copy -force $best_database $build_dir/5_$repair_name.odb
    file mtime $build_dir/5_$repair_name.odb [clock seconds]
    puts [format "flow: repair done in %.0f s, peak memory %s" \
        [expr {([clock milliseconds] - $stage_start) / 1000.0}] [flow_peak_memory]]
}
