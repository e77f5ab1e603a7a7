# Pin table with the north and south links on each other's edge
set pin_sides {
    ring_scan_*  bottom
    scan_*       bottom
    test_mode    bottom
    ring_*       top
    north_*      bottom
    south_*      top
    east_*       right
    west_*       left
    core_*       left
    clk          left
    rst_n        left
}
