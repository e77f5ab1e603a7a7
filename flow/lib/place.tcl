# Placement stage: global placement, pins, scan chains, timing-driven placement,
# repair, legalisation
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin place

flow_read_kit SS
flow_read_db $build_dir/2_floorplan.odb
flow_read_sdc $sdc_func
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Pins follow the cells that they feed, inside their regions
remove_buffers
global_placement -skip_io -density $place_density
source flow/rtt/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Scan chains in the order of the flops' first places
source flow/lib/scan_stitch.tcl

# Port buffers, the scan inputs' too now that they have loads
buffer_ports -inputs -outputs

# The placement stops at 15% overflow and leaves the rest to legalisation.
# On the netlist of 268b203 the last iterations, from 15% to the default
# 10%, drove the wire length from 405 to 536 mm while the overflow still
# fell, so the placer never reverted, and 1,657 nets broke the slew limit
# after it instead of 143. On signoff-3's netlist the same iterations moved
# the wire length by 1%.
global_placement -timing_driven -density $place_density -overflow 0.15
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
flow_report 3_place
flow_stage_end 3_place.odb
