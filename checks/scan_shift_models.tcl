# Cell models for the scan shift simulation, from the functions in the kit's Liberty
#   yosys -c checks/scan_shift_models.tcl, with SCAN_SHIFT_NETLIST and SCAN_SHIFT_MODELS set
yosys -import
set ::env(BLOCK_SETUP) [expr {[info exists ::env(BLOCK_SETUP)] ? $::env(BLOCK_SETUP) : "flow/rtt/setup.tcl"}]
source $::env(BLOCK_SETUP)

set netlist [read [open $::env(SCAN_SHIFT_NETLIST)]]
set used [lsort -unique [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\M} $netlist]]
set flavors_used [lsort -unique [lmap cell $used {regsub {^.*_ASAP7_75t_} $cell {}}]]

# Standard cells of every flavour in the netlist, without the macros
foreach lib [grade_libs SS $flavors_used] {
    if {[regexp {fakeram} $lib]} continue
    read_liberty -ignore_miss_func $lib
}

# Liberty gives the clock gates no function, so they are written here: the
# latch is open while the clock is low
set gates ""
set cells {}
foreach cell $used {
    if {[string match ICG* $cell]} {
        append gates "module $cell (output GCLK, input ENA, input SE, input CLK);\n"
        append gates "  reg enable;\n"
        append gates "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
        append gates "  assign GCLK = CLK & enable;\n"
        append gates "endmodule\n"
    } elseif {[catch {select -assert-mod-count 1 $cell}]} {
        error "scan_shift: no Liberty model of $cell"
    } else {
        lappend cells $cell
    }
}

select {*}$cells
write_verilog -noattr -selected $::env(SCAN_SHIFT_MODELS)
set models [open $::env(SCAN_SHIFT_MODELS) a]
puts -nonewline $models $gates
close $models
puts "scan_shift: [llength $used] cell models in $::env(SCAN_SHIFT_MODELS)"
