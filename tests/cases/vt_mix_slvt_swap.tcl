# Negative case of the Vt mix check: a copy of a database with LVT cells
# swapped for their SLVT twins until SLVT is 33% of the cells, one point over
# the limit
#   VT_SWAP_IN=... VT_SWAP_OUT=... openroad -exit -no_init tests/cases/vt_mix_slvt_swap.tcl

set target_pct 33.0

read_db $::env(VT_SWAP_IN)
set block [ord::get_db_block]

set counted {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend counted $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set wanted [expr {int(ceil($target_pct / 100.0 * [llength $counted]))}]
foreach inst $counted {
    if {$slvt >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
}

puts [format "vt_mix_slvt_swap: %d of %d cells SLVT" $slvt [llength $counted]]
write_db $::env(VT_SWAP_OUT)
