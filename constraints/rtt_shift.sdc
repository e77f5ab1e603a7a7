# rtt scan shift mode

set rtt_mode shift
set clk_period 10000
set test_value 1
source [file join [file dirname [info script]] rtt_common.tcl]
