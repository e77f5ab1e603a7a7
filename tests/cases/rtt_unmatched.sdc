# Functional constraints with one port name that matches nothing
source constraints/rtt_func.sdc
set_input_delay 100 -clock clk [get_ports north_rx_dat]
