# Wire model of the clock trunk for timing before it is routed, read by the
# clock stage and by the route stage: the clock layers' lowest layer, M5,
# with its capacitance raised by the neighbours that the routed trunk meets.
# Extracted alone (every other net's wire removed) and with every net routed,
# the 40 slowest trunk inputs of signoff-10's final database had 1.35 times
# the slew with every net (1.23 to 1.92): the clock-only trial routes leave
# that out, and the placement estimate of the kit's M5 read them within 10%
# (trial-5, 1.02 on the 20 slowest).
set trunk_coupling_scale 1.35
proc clock_wire_rc {} {
    global kit_dir trunk_coupling_scale
    set rc [read [open $kit_dir/setRC.tcl]]
    if {![regexp -line {^set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)\s*$} $rc -> r c]} {
        error "flow: no resistance and capacitance for M5 in the kit's setRC.tcl"
    }
    set_wire_rc -clock -resistance $r -capacitance [expr {$c * $trunk_coupling_scale}]
}
