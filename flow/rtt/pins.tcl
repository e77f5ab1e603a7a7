# Pin regions of rtt by interface and edge, found from the placed macros

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set core_middle [expr {($core_left + $core_right) / 2}]

# Central strip between the inner stacks, and the band below the stacks
set strip_left $core_left
set strip_right $core_right
set stack_bottom $core_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $dbu}]
    set right [expr {[$box xMax] / $dbu}]
    if {$right < $core_middle} { set strip_left [expr {max($strip_left, $right + $macro_halo)}] }
    if {$left > $core_middle} { set strip_right [expr {min($strip_right, $left - $macro_halo)}] }
    set stack_bottom [expr {min($stack_bottom, [$box yMin] / $dbu)}]
}
set band_top [expr {$stack_bottom - $macro_halo}]

proc pins_on {edge low high names} {
    set_io_pin_constraint -region $edge:[format %.2f $low]-[format %.2f $high] -pin_names $names
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc link_pins {direction} {
    return [concat \
        ${direction}_rx_valid [bus ${direction}_rx_data 40] ${direction}_rx_credit \
        ${direction}_tx_valid [bus ${direction}_tx_data 40] ${direction}_tx_credit \
        ${direction}_link_up ${direction}_peer_up]
}

set middle_y [expr {($stack_bottom + $core_top) / 2}]

# West edge: fabric clock and reset, west link at the router's height, core
# interface beside the band. The core interface has 160 pins, which need
# about 15.4 um of edge at two M4 tracks apart (0.096 um); their span is at
# least 26 um, so a short band lends it the edge beside the lowest bank.
set core_top_pin [expr {max($band_top - 1, $core_bottom + 27)}]
pins_on left [expr {$middle_y - 24}] [expr {$middle_y + 24}] [link_pins west]
pins_on left [expr {$middle_y - 28}] [expr {$middle_y - 25}] {clk rst_n}
pins_on left [expr {$core_bottom + 1}] $core_top_pin [concat \
    core_inj_valid [bus core_inj_data 40] core_inj_credit core_inj_up core_inj_peer_up \
    core_task_valid [bus core_task_handler 6] [bus core_task_code 28] [bus core_task_base 28] core_task_ready \
    core_deq_valid [bus core_deq_handler 6] core_deq_ready core_deq_resp_valid [bus core_deq_resp_data 34] \
    core_deq_resp_empty core_deq_resp_parity_error \
    core_done_valid [bus core_done_handler 6]]

# East edge
pins_on right [expr {$middle_y - 24}] [expr {$middle_y + 24}] [link_pins east]

# North edge: north link over the central strip, ring in over the west pair and out over the east pair
pins_on top $strip_left $strip_right [link_pins north]
pins_on top [expr {$core_left + 1}] [expr {$strip_left - 2}] [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 64]]
pins_on top [expr {$strip_right + 2}] [expr {$core_right - 1}] [concat ring_out_valid [bus ring_out_data 64]]

# South edge: south link under the central strip, test ports to the west of it
pins_on bottom $strip_left $strip_right [link_pins south]
pins_on bottom [expr {$core_left + 1}] [expr {$strip_left - 2}] [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16] ring_scan_in ring_scan_out]
