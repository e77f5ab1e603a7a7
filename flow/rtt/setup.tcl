# Block settings of rtt, read by every stage in Yosys and OpenROAD

set design rtt
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set grade_dir build/kit
set build_dir build/rtt

# Cell flavours: LVT first, SLVT where timing needs it
set flavors {L SL}
set corners {SS FF}
set sram_cells {fakeram7_256x34 fakeram7_64x28}

# Synthesis
set clock_period_ps 1000
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
# Outline, frozen with the RTL: 56.0% of the core from the synthesised cells
# and macros of the frozen netlist, 1.8 times as tall as wide
set core_width 104.706
set core_height 188.46
set utilization 0.56
set core_margin 1.08
set macro_halo 1.08
set macro_gap 0.096
set channel_rows 14.58
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set site asap7sc7p5t

# Routing layers: signals on M1 to M7, M8 and M9 for power only
set signal_layers M1-M7
set min_signal_layer M2
set max_signal_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
# The strip between the inner stacks reached 0.70 while the east channel
# stayed nearly empty, and global routing overflowed on M6 at the strip's east
# edge. A lower target spreads the logic into the channels.
set place_density 0.62

# Routing stage: wire capacitance of the global-route estimates against
# extraction, and the flow's hold margin on inputs on clk, in ps (rtt design,
# Timing correlation)
set wire_capacitance_scale 1.15
set input_hold_margin 12
# The counter table's read-multiplexer patch under the supply stripes at x =
# 50.03 and 55.43 um, in um (runs/closure-5.rst, The patch's route): the ECO
# stage places no new cell in it
set read_mux_patch {49.5 75.5 56.2 102.5}
# Threshold stage: setup margin of the flavour swaps on extracted
# parasitics, in ps
set swap_setup_margin 5

set sdc_func constraints/rtt_func.sdc
set sdc_shift constraints/rtt_shift.sdc
set async_inputs {rst_n ring_rst_n}

# Scan: 16 chains on clk, one on ring_clk
set scan_chains_clk 16
set scan_chains_ring 1

proc kit_lefs {} {
    global kit_dir flavors sram_cells tap_cell
    set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavor $flavors {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    # The tap cell may come from another flavour's library
    if {[regexp {_([A-Z]+)$} $tap_cell -> flavor] && $flavor ni $flavors} {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach cell $sram_cells {
        lappend lefs $kit_dir/lef/$cell.lef
    }
    return $lefs
}

proc grade_libs {corner {flavors ""}} {
    global grade_dir sram_cells
    if {$flavors eq ""} { set flavors $::flavors }
    set libs {}
    foreach flavor $flavors {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libs {*}[glob $grade_dir/lib/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib]
        }
    }
    foreach cell $sram_cells {
        lappend libs $grade_dir/lib/${cell}_$corner.lib
    }
    return $libs
}
