# Clock transitions at SS on the extracted wires of a routed rtt database:
# every input of the clock network, from the clk and ring_clk ports through
# the trunk buffers and clock gates to the registers' and SRAMs' clock pins,
# at most the grade's clock limit
#   CLOCK_SLEW_DB=build/rtt/6_final.odb CLOCK_SLEW_SPEF=build/rtt/6_final.spef \
#     openroad -exit -no_init checks/clock_slew.tcl
# Without them the final database and its parasitics in build/rtt are read.
# CLOCK_SLEW_REPORT names the report, build/checks/clock_slew.rpt by default.
#
# The sign-off command reads the SDC's clock-path limit (set_max_transition
# -clock_path) but its slew check does not apply it: on signoff-10's final
# database the timer listed no clock pin against 60 ps, nor against 30 ps,
# while gate clock pins were at 92.8 ps. Its clock check holds only the
# registers' clock pins at the typical corner. This check stands in for the
# limit at SS.

set ::env(BLOCK_SETUP) [expr {[info exists ::env(BLOCK_SETUP)] ? $::env(BLOCK_SETUP) : "flow/rtt/setup.tcl"}]
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
set report_path [expr {[info exists ::env(CLOCK_SLEW_REPORT)] ? $::env(CLOCK_SLEW_REPORT) : "build/checks/clock_slew.rpt"}]
set database [expr {[info exists ::env(CLOCK_SLEW_DB)] ? $::env(CLOCK_SLEW_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : "$build_dir/6_final.spef"}]

proc finish {verdict detail} {
    puts "clock_slew: $verdict $detail"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path [list $database $spef $grade_dir/grade.txt] {
    if {![file exists $path]} {
        finish FAIL "$path does not exist"
    }
}
set limit ""
foreach line [split [read [open $grade_dir/grade.txt]] \n] {
    if {[regexp {^clock_transition_ps ([0-9.]+)$} $line -> value]} {
        set limit $value
    }
}
if {$limit eq ""} {
    finish FAIL "no clock_transition_ps in $grade_dir/grade.txt"
}

# The slow corner alone, so that no other corner's delays enter
flow_read_kit SS
flow_read_db $database
tee -variable spef_log -quiet "read_spef $spef"
if {[regexp -line {^\[(WARNING|ERROR) (ORD|STA|EST)-[0-9]+\].*$} $spef_log line]} {
    finish FAIL "reading $spef: $line"
}
set ::clock_tree_built 1
flow_read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Inputs of the clock network, from each clock port through the cells that
# pass the clock on
set block [ord::get_db_block]
set queue {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        finish FAIL "no clock port $port in $database"
    }
    lappend queue [$bterm getNet]
}
set seen [dict create]
set pins {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            finish FAIL "the timer has no pin $name"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            finish FAIL "no slew at $name ($slew)"
        }
        lappend pins [list $name [[$inst getMaster] getName] [$net getName] $slew]
        if {[regexp {^(BUF|INV|CKINV|HB[0-9]|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
if {![llength $pins]} {
    finish FAIL "no clock-network inputs found"
}
set pins [lsort -real -decreasing -index 3 $pins]
set over 0
foreach entry $pins {
    if {[lindex $entry 3] > $limit} { incr over }
}

file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel "Clock transitions at SS of $database"
puts $channel "Parasitics: $spef"
puts $channel "Limit: $limit ps at every input of the clock network"
puts $channel "Inputs: [llength $pins] from clk, ring_clk; over the limit: $over"
puts $channel ""
puts $channel [format "%9s  %-22s  %-36s  %s" "slew_ps" "cell" "net" "pin"]
foreach entry [lrange $pins 0 49] {
    lassign $entry name master net_name slew
    puts $channel [format "%9.1f  %-22s  %-36s  %s" $slew $master $net_name $name]
}
close $channel

lassign [lindex $pins 0] worst_name worst_master worst_net worst_slew
set detail [format "%d clock-network inputs at SS, slowest %.1f ps at %s (limit %s ps), report %s" \
    [llength $pins] $worst_slew $worst_name $limit $report_path]
if {$over} {
    puts "clock_slew: over $limit ps: $over"
    finish FAIL "$over of $detail"
}
finish PASS $detail
