# Long-life grade of rtt, applied to the kit by scripts/grade_setup.tcl

# Cell derates at SS: 5% OCV plus 4% late for ten years of aging
set grade(cell_late) 1.09
set grade(cell_early) 0.95

# Net derates: OCV only
set grade(net_late) 1.05
set grade(net_early) 0.95

# The SRAMs have a typical view only, and an instance derate replaces the
# global one in the timer, so it carries the product of both margins.
set grade(sram_late) 1.20
set grade(sram_early) 0.90
set grade(sram_cells) {fakeram7_256x34 fakeram7_64x28}

# Transition limits at SS
set grade(data_transition_ps) 120
set grade(clock_transition_ps) 60

# Clock trunks above the last buffer level
set grade(clock_layers) {M5 M7}
