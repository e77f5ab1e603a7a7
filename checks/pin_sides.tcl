# Edge of every port of rtt; the first pattern that matches a port binds
set pin_sides {
    ring_scan_*  bottom
    scan_*       bottom
    test_mode    bottom
    ring_*       top
    north_*      top
    south_*      bottom
    east_*       right
    west_*       left
    core_*       left
    clk          left
    rst_n        left
}
