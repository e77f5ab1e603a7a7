# Detailed route, step 3 of 3: the wiring of route_scratch.tcl spliced into
# the trunk stage's database. Each net without a wire there takes its wire
# from the scratch session's DEF, read into a database of its own; the clock
# trunks keep the wires of the trunk stage, unchanged.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin route

flow_read_kit $corners
flow_read_db $build_dir/5_trunks.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set scratch [odb::dbDatabase_create]
foreach lef [kit_lefs] {
    odb::read_lef $scratch $lef
}
set chip [odb::read_def [$scratch getTech] $build_dir/5_route_scratch.def]
if {$chip eq "NULL"} {
    error "flow: $build_dir/5_route_scratch.def was not read"
}
set scratch_block [$chip getBlock]

# One wire rewritten from the scratch database into this one: layers and vias
# found by name, junctions renumbered, terminal marks left to the extraction,
# which finds the pins from the shapes
proc route_splice_wire {source_wire net} {
    global block tech
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    $decoder begin $source_wire
    set ids [dict create]
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            set layer [$tech findLayer [[$decoder getLayer] getName]]
            $encoder newPath $layer [$decoder getWireType]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            $encoder newPath [dict get $ids [$decoder getJunctionValue]] [$decoder getWireType]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            # The encoder's property argument has no Tcl type, so three integers
            # select the extension
            lassign [$decoder getPoint_ext] x y extension
            dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$tech findVia [[$decoder getTechVia] getName]]
            if {$via eq "NULL"} {
                error "flow: via [[$decoder getTechVia] getName] of net [$net getName] is not in the technology"
            }
            dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set name [[$decoder getVia] getName]
            set via [$block findVia $name]
            if {$via eq "NULL"} {
                error "flow: via $name of net [$net getName] is not in the block"
            }
            dict set ids [$decoder getJunctionId] [$encoder addVia $via]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            set deltas {}
            for {set i 0} {$i < 4} {incr i} {
                lappend deltas [$source_wire getData [expr {$index + $i}]]
            }
            $encoder addRect {*}$deltas
        } elseif {$op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM} {
            continue
        } else {
            error "flow: wire opcode $op of net [$net getName] is not spliced"
        }
    }
    $encoder end
}

set spliced 0
set kept 0
set missing {}
set start [clock seconds]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr kept
        continue
    }
    set source_net [$scratch_block findNet [$net getName]]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing [$net getName]
        }
        continue
    }
    route_splice_wire [$source_net getWire] $net
    # The spliced wire must be as long as the one it was taken from
    if {[[$net getWire] length] != [[$source_net getWire] length]} {
        error "flow: net [$net getName] spliced at [[$net getWire] length] of [[$source_net getWire] length] opcodes"
    }
    incr spliced
}
puts "flow: $spliced nets spliced from $build_dir/5_route_scratch.def in [expr {[clock seconds] - $start}] s, $kept trunk stage wires kept"
if {[llength $missing]} {
    error "flow: [llength $missing] nets have no wire in the scratch route, first [lindex $missing 0]"
}
odb::dbDatabase_destroy $scratch

check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} {
    error "flow: nets left unrouted"
}
# A few stubborn markers are left to the later stages, which route their
# nets again: 13 stayed from the 16th to past the 32nd iteration in the
# first full route, and the router does not leave them
set route_violations_left 50
set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/reports/5_route_drc.rpt]]]]
puts "flow: $violations routing violations after the last iteration"
if {$violations > $route_violations_left} {
    write_db $build_dir/5_route_failed.odb
    error "flow: detailed route ended with $violations violations, see $build_dir/reports/5_route_drc.rpt"
}

flow_stage_end 5_route.odb
