# Counter table state gates: with a gate's enable low, every register below it
# must already hold, so that gating changes no value.
#   GATE_HOLD_RTL=FILE GATE_HOLD_LIB=LIBERTY GATE_HOLD_DIR=FOLDER yosys -c checks/gate_hold.tcl
yosys -import

read_liberty -lib $::env(GATE_HOLD_LIB)
read_slang -D SYNTHESIS --top rtt_counter_table rtl/rtt_pkg.sv rtl/rtt_clock_gate.sv $::env(GATE_HOLD_RTL)
hierarchy -top rtt_counter_table
yosys proc
flatten

# One port pair for each register bit
dffunmap
splitcells
splitnets -ports
opt_clean
expose -evert-dff
opt_clean

# The ICG cells have no model and stay free; only their clock nets are named.
set failed {}
for {set handler 0} {$handler < 64} {incr handler} {
    set gate g_entry\[$handler\].u_state_gate
    set proves {}
    set names [list count_is_one\[$handler\] lock\[$handler\] ready\[$handler\]]
    for {set bit [expr {$handler * 8}]} {$bit < $handler * 8 + 8} {incr bit} {
        lappend names count\[$bit\]
    }
    foreach name $names {
        lappend proves -prove $name.d $name.q -prove $name.c $gate.gated_clk
    }
    set report $::env(GATE_HOLD_DIR)/sat_$handler.txt
    tee -q -o $report sat -ignore_unknown_cells -set $gate.enable 0 {*}$proves
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![string match {*SAT proof finished - no model found: SUCCESS!*} $text]} {
        lappend failed $handler
    }
}

if {[llength $failed] == 0} {
    puts "gate_hold: PASS 64 of 64 entries, 704 registers hold with the gate off"
} else {
    puts "gate_hold: FAIL [llength $failed] of 64 entries change with the gate off, the first handler [lindex $failed 0]"
    exit 1
}
