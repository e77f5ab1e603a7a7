# Negative case of the reset simulation: a copy of the netlist in which the
# core_deq_ready flop has lost its reset. Its D pin is tied back to its own
# output, so it keeps the unknown value it starts with.
#   tclsh tests/cases/reset_sim_lost_reset.tcl NETLIST COPY

lassign $argv source target
set flop {\u_trigger.u_dequeue.core_deq_ready$}

set input [open $source]
set text [read $input]
close $input

set start [string first $flop $text]
if {$start < 0} {
    puts stderr "reset_sim_lost_reset: no flop $flop in $source"
    exit 1
}
set end [string first ");" $text $start]
set instance [string range $text $start $end]

if {![regexp {\.QN\(([^)]*)\)} $instance -> output]} {
    puts stderr "reset_sim_lost_reset: $flop has no QN pin"
    exit 1
}
if {![regsub {\.D\([^)]*\)} $instance ".D(~[string trim $output] )" changed]} {
    puts stderr "reset_sim_lost_reset: $flop has no D pin"
    exit 1
}

set output_file [open $target w]
puts -nonewline $output_file [string replace $text $start $end $changed]
close $output_file
puts "reset_sim_lost_reset: $flop holds its own value in $target"
