# Negative case of the clock transition check: a copy of a database in which
# the first cell below the clk port drives its net as the weakest buffer
#   CLOCK_WEAK_IN=... CLOCK_WEAK_OUT=... openroad -exit -no_init tests/cases/clock_slew_weak_port.tcl

read_db $::env(CLOCK_WEAK_IN)
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped ""
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster $weak
        set swapped [$inst getName]
        break
    }
}
if {$swapped eq ""} {
    error "clock_slew_weak_port: no buffer on the clk port net"
}
puts "clock_slew_weak_port: $swapped is now BUFx2_ASAP7_75t_L"
write_db $::env(CLOCK_WEAK_OUT)
