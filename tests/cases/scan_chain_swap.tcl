# Broken chain for the scan shift check: the SI connections of the 10th and
# 20th flops of chain 5 are swapped, so the chain loses ten flops and those
# ten form a loop of their own

# Next scan flop on a net, through the buffers that repair put on it
proc scan_case_next {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan_chain_swap: chain ends early"
}

set net [[[ord::get_db_block] findBTerm "scan_in\[5\]"] getNet]
set flops {}
for {set position 1} {$position <= 20} {incr position} {
    set flop [scan_case_next $net]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
}
set first [[lindex $flops 9] findITerm SI]
set second [[lindex $flops 19] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan_chain_swap: SI of [[lindex $flops 9] getName] and [[lindex $flops 19] getName] swapped"
