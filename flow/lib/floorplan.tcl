# Floorplan stage: netlist, scan swap, block floorplan, power grid
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
source flow/lib/scan_swap.tcl
flow_stage_begin floorplan

flow_read_kit SS
flow_read_netlist $build_dir/1_synth.v

source flow/rtt/floorplan.tcl
scan_swap scan_en
flow_read_sdc $sdc_func
source flow/rtt/pdn.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Floorplan figures without taps
lassign [flow_cell_summary] counts areas
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
dict for {kind area} $areas { set used [expr {$used + $area}] }
puts [format "floorplan: core %.2f x %.2f um, %s" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] $counts]
puts [format "floorplan: synthesis %.0f um2 (%.1f%%), after scan swap %.0f um2 (%.1f%%)" \
    $netlist_area [expr {100 * $netlist_area / $core_area}] $used [expr {100 * $used / $core_area}]]

flow_stage_end 2_floorplan.odb
