# Constraints shared by the modes of rtt (ps, fF)

set ring_period 10000
set crossing_bound 1000

# Budgets and loads by interface and mode
array set link_budget {func 500 shift 350}
array set link_load {func 8 shift 4}
set core_budget 350
set ring_budget 5000
set test_budget 350
set port_load 4

set link_inputs [get_ports -filter "direction == input" {north_* south_* east_* west_*}]
set link_outputs [get_ports -filter "direction == output" {north_* south_* east_* west_*}]
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]

# Fabric clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Grade: derates and transition limits from the grade setup
source build/kit/grade.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load $port_load [all_outputs]
set_load $link_load($rtt_mode) $link_outputs

# Scan enable and test mode are held off in func and on in shift. The flow
# leaves both free, so that their nets are buffered and the shift and reset
# bypass paths are repaired too.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # Scan enable: off in func, on in shift
    set_case_analysis $test_value [get_ports scan_en]
    # Test mode bypasses the reset synchronisers in shift only
    set_case_analysis $test_value [get_ports test_mode]
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ring [at_mean_arrival ring_clk]

# Input hold. The flow repairs the inputs on clk with a margin of its own:
# their hold slack read 10 to 13 ps better on global-route parasitics than
# once extracted (signoff-3, where three east_rx_data registers missed FF
# hold by up to 0.7 ps). Sign-off reads these constraints with the minimum
# input delay at 0.
set input_min 0
if {[info exists ::env(FLOW_INPUT_HOLD_MARGIN)]} {
    set input_min [expr {-$::env(FLOW_INPUT_HOLD_MARGIN)}]
}

# Mesh links
set_input_delay {*}$on_clk -max $link_budget($rtt_mode) $link_inputs
set_input_delay {*}$on_clk -min $input_min $link_inputs
set_output_delay {*}$on_clk -max $link_budget($rtt_mode) $link_outputs
set_output_delay {*}$on_clk -min 0 $link_outputs

# Core interface: core_task_ready reaches the task register's load enable
# unregistered and gets the same budget
set_input_delay {*}$on_clk -max $core_budget $core_inputs
set_input_delay {*}$on_clk -min $input_min $core_inputs
set_output_delay {*}$on_clk -max $core_budget $core_outputs
set_output_delay {*}$on_clk -min 0 $core_outputs

# Register ring
set_input_delay {*}$on_ring -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$on_ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$on_ring -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$on_ring -min 0 [get_ports ring_out_*]

# Test ports
set_input_delay {*}$on_clk -max $test_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$on_clk -min $input_min [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$on_clk -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$on_clk -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$on_ring -max $test_budget [get_ports ring_scan_in]
set_input_delay {*}$on_ring -min 0 [get_ports ring_scan_in]
set_output_delay {*}$on_ring -max $test_budget [get_ports ring_scan_out]
set_output_delay {*}$on_ring -min 0 [get_ports ring_scan_out]

# Resets: the tester holds both at 1 while it shifts, as in every scan
# protocol, since test_mode takes the synchronisers out of their path
if {$rtt_mode eq "shift"} {
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
} else {
    # The reset pins are asynchronous and, with test_mode at 0, feed only
    # two-flop synchronisers. Bound each wire to one period of its clock and
    # drop the hold check, which the synchroniser makes irrelevant.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    # No hold check on the asynchronous fabric reset pin
    set_false_path -hold -from [get_ports rst_n]
    # Ring reset wire bounded to one ring period
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
    # No hold check on the asynchronous ring reset pin
    set_false_path -hold -from [get_ports ring_rst_n]
}

# The ring command crosses by a four-phase handshake through two-flop
# synchronisers, which is at least two fabric periods. Bound every crossing to
# one fabric period so held data settles before the request is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation between ring_clk and clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and read data back to the ring, bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing: no hold relation between clk and ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
