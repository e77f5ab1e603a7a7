# Reads one SDC (SDC_FILE) on the placed database as sign-off does, with the
# test pins held; any warning fails
source $::env(BLOCK_SETUP)
source flow/lib/util.tcl
flow_stage_begin sdc_check
flow_read_kit SS
flow_read_db $build_dir/3_place.odb
flow_read_sdc $::env(SDC_FILE) 0
puts "sdc_check: $::env(SDC_FILE) read without warnings"
