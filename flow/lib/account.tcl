# Account of a full build: the cells of every stage database, the final
# netlist, and per-instance power at TT on the workload's activity, written
# as tables for flow/lib/account.py
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl

# A finished build may sit elsewhere, read only: ACCOUNT_BUILD names it
set source_dir $build_dir
if {[info exists ::env(ACCOUNT_BUILD)]} {
    set source_dir $::env(ACCOUNT_BUILD)
}
set out_dir $::env(ACCOUNT_DIR)
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)
set start [clock milliseconds]

# Cells of each stage database
set stages {2_floorplan 3_place 4_cts 5_grt 5_trunks 5_route 5_swap}
foreach round {1 2 3 4} {
    if {[file exists $source_dir/5_eco_$round.odb]} {
        lappend stages 5_eco_$round
    }
}
lappend stages 5_eco 5_clear 6_final
set listing [open $out_dir/stages.txt w]
foreach stage $stages {
    set path $source_dir/$stage.odb
    if {![file exists $path]} {
        error "account: no $path"
    }
    puts $listing $stage
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set cells [open $out_dir/cells_$stage.tsv w]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        puts $cells [join [list [$inst getName] [$master getName] [$master getType] \
            [expr {[$master getWidth] * [$master getHeight] / 1e6}]] \t]
    }
    close $cells
    odb::dbDatabase_destroy $db
    puts "account: $stage read"
}
close $listing

# Final netlist at TT
flow_read_kit TT
flow_read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set netlist [open $out_dir/netlist.tsv w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $netlist [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $netlist [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
    }
}
close $netlist

# Power on the extracted wires with the activity of the sign-off's workload
# simulation. It annotates every pin of the final netlist, so nothing is
# propagated from defaults.
set activity $source_dir/../signoff/rtt/activity/activity.tcl
if {[info exists ::env(ACCOUNT_ACTIVITY)]} {
    set activity $::env(ACCOUNT_ACTIVITY)
}
if {![file exists $activity]} {
    error "account: no activity file $activity (make signoff writes it)"
}
read_spef $source_dir/6_final.spef
set ::clock_tree_built 1
flow_read_sdc $sdc_func
set_propagated_clock [all_clocks]
namespace eval ::so {}
source $activity

set scene [sta::cmd_scene]
set power [open $out_dir/power.tsv w]
set registers {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} continue
    puts $power [join [list [get_full_name $inst] $cell {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
        lappend registers $inst
    }
}
close $power

# Data activity of every register, as toggles a clock cycle, then the
# register's internal power with its data, scan and output pins held still,
# which leaves the clock pin's own share. Every activity is read before any
# is set, since each set makes the next read propagate them all again.
set held {}
foreach inst $registers {
    set name [get_full_name $inst]
    set clock_density [lindex [get_property [get_pins $name/CLK] activity] 0]
    set rates {}
    foreach pin_name {D SI SE} {
        set pin [get_pins -quiet $name/$pin_name]
        if {$pin eq ""} {
            lappend rates -
            continue
        }
        set density [lindex [get_property $pin activity] 0]
        lappend rates [expr {$clock_density > 0 ? 2.0 * $density / $clock_density : 0.0}]
    }
    set duties {}
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [string match */CLK [get_full_name $pin]]} continue
        lappend duties $pin [lindex [get_property $pin activity] 1]
    }
    lappend held [list $inst $rates $duties]
}
foreach entry $held {
    foreach {pin duty} [lindex $entry 2] {
        sta::set_power_pin_activity $pin 0.0 $duty
    }
}
set data [open $out_dir/registers.tsv w]
foreach entry $held {
    lassign $entry inst rates
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
    puts $data [join [list [get_full_name $inst] {*}$rates $clock_internal] \t]
}
close $data
puts [format "account: tables in %s, %.0f s" $out_dir [expr {([clock milliseconds] - $start) / 1000.0}]]
