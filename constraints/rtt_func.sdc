# rtt functional mode

set rtt_mode func
set clk_period 1000
set test_value 0
source [file join [file dirname [info script]] rtt_common.tcl]
