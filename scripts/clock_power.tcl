# Power of the clock network at TT on the workload's activity, by group, for
# judging clock-stage trials before a whole run. POWER_DB names the database,
# POWER_SPEF its parasitics (placement estimate without it), POWER_ACTIVITY
# the sign-off's activity file of a run on the same RTL, POWER_OUT the table.
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
source flow/lib/clock_guides.tcl
source flow/rtt/clock_wire.tcl

flow_read_kit TT
flow_read_db $::env(POWER_DB)
set ::clock_tree_built 1
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} else {
    clock_wire_rc
}
flow_read_sdc $sdc_func 0
if {![info exists ::env(POWER_SPEF)]} {
    estimate_parasitics -placement
}

# The activity file names pins with dots for the hierarchy and sets
# ::so::activity; pins of cells that the trial renamed keep the timer's own
# propagation from the clocks and the annotated pins
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}

# Groups: clock port, trunk, gates, leaf buffers, registers, hold buffers, rest
set block [ord::get_db_block]
set clock_cells [dict create]
set queue [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set next [clock_tree_cell [$iterm getInst]]
        if {$next ne ""} {
            dict set clock_cells [[$iterm getInst] getName] 1
            lappend queue $next
        }
    }
}

set totals [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[string match fakeram* $cell]} {
        set group macro
    } elseif {[string match ICG* $cell]} {
        set group "clock gate"
    } elseif {[dict exists $clock_cells $name]} {
        if {[string match clock_trunk* $name] || [string match clock_port* $name]} {
            set group "clock trunk"
        } else {
            set group "clock leaf buffer"
        }
    } elseif {[string match SDFH* $cell] || [string match DFF* $cell]} {
        set group register
    } elseif {[string match hold* $name]} {
        set group "hold buffer"
    } else {
        set group logic
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    foreach {key value} [list count 1 internal $internal switching $switching leakage $leakage] {
        dict set totals $group $key [expr {[dict exists $totals $group $key] ? [dict get $totals $group $key] + $value : $value}]
    }
}

set out [open $::env(POWER_OUT) w]
puts $out [format "%-18s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set clock 0.0
dict for {group values} $totals {
    dict with values {
        set total [expr {$internal + $switching + $leakage}]
        puts $out [format "%-18s %7d %10.3f %10.3f %10.3f %10.3f" $group $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
        if {[string match clock* $group]} {
            set clock [expr {$clock + $total}]
        }
    }
}
puts $out [format "clock network %.3f mW (trunk, gates and leaf buffers), %d pins annotated" [expr {$clock * 1e3}] $annotated]
close $out
puts "clock_power: [format %.3f [expr {$clock * 1e3}]] mW in the clock network"
