# Netlist of a placed or routed database for the scan shift simulation
#   openroad -exit -no_init checks/scan_shift.tcl
# SCAN_SHIFT_DB is the database, SCAN_SHIFT_NETLIST the Verilog written, and
# SCAN_SHIFT_CASE an optional script that edits the design before it is written.

set ::env(BLOCK_SETUP) [expr {[info exists ::env(BLOCK_SETUP)] ? $::env(BLOCK_SETUP) : "flow/rtt/setup.tcl"}]
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl

foreach name {SCAN_SHIFT_DB SCAN_SHIFT_NETLIST} {
    if {![info exists ::env($name)]} {
        error "scan_shift: $name is not set"
    }
}
flow_read_kit SS
read_db $::env(SCAN_SHIFT_DB)

if {[info exists ::env(SCAN_SHIFT_CASE)] && $::env(SCAN_SHIFT_CASE) ne ""} {
    puts "scan_shift: applying $::env(SCAN_SHIFT_CASE)"
    source $::env(SCAN_SHIFT_CASE)
}

# Taps and fill have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $::env(SCAN_SHIFT_NETLIST)]
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_SHIFT_NETLIST)
puts "scan_shift: wrote $::env(SCAN_SHIFT_NETLIST) from $::env(SCAN_SHIFT_DB)"
