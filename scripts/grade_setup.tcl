#!/usr/bin/env tclsh
# Writes the long-life grade of the installed ASAP7 kit into run-time copies
#   tclsh scripts/grade_setup.tcl ?-grade FILE? ?-limits FILE? ?-kit DIR? ?-out DIR? ?-flavors LIST?

array set option [list \
    -grade flow/rtt/grade.tcl \
    -limits signoff/rtt.limits.toml \
    -kit [expr {[info exists env(FLOW_HOME)] ? "$env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}] \
    -out build/kit \
    -flavors {LVT SLVT}]
foreach {name value} $argv {
    if {![info exists option($name)]} {
        puts stderr "grade_setup: unknown option $name"
        exit 2
    }
    set option($name) $value
}

proc refuse {message} {
    puts stderr "grade_setup: REFUSED: $message"
    exit 1
}

# Requested grade
source $option(-grade)
foreach key {cell_late cell_early net_late net_early sram_late sram_early sram_cells
             data_transition_ps clock_transition_ps clock_layers} {
    if {![info exists grade($key)]} { refuse "$option(-grade) does not set grade($key)" }
}

# Floors of the long-life grade: on-chip variation, ten-year aging, the extra
# margin of a typical-only view, and the layers that clock trunks may use.
set ocv 0.05
set aging 0.04
set typical_only 0.10
set clock_transition_floor_ps 60
set trunk_layers {M5 M7}

# Specification limits
set limits [read [open $option(-limits)]]
if {![regexp -line {^\s*max_slew_ns\s*=\s*([0-9.]+)} $limits -> max_slew_ns]} {
    refuse "$option(-limits) has no max_slew_ns"
}
set spec_transition_ps [expr {$max_slew_ns * 1000.0}]
set top_layer M7
regexp -line {^\s*top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer

# Kit Liberty to copy
set kit_libs {}
foreach flavor $option(-flavors) {
    foreach corner {SS TT FF} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $option(-kit)/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
            if {![llength $found]} { refuse "no $group $flavor $corner Liberty under $option(-kit)" }
            lappend kit_libs [lindex $found 0]
        }
    }
}
foreach cell $grade(sram_cells) {
    set path $option(-kit)/lib/NLDM/$cell.lib
    if {![file exists $path]} { refuse "no Liberty for $cell under $option(-kit)" }
    lappend kit_libs $path
}

proc read_liberty_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return [encoding convertfrom utf-8 $data]
}

proc time_scale_ps {text path} {
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { refuse "$path: no time_unit" }
    return [expr {$unit eq "ns" ? 1000.0 : 1.0}]
}

# The kit's own transition limit is the loosest figure a copy may keep
set kit_transition_ps 1e9
foreach path $kit_libs {
    set text [read_liberty_text $path]
    set scale [time_scale_ps $text $path]
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} { refuse "$path: no default_max_transition" }
    set kit_transition_ps [expr {min($kit_transition_ps, $value * $scale)}]
}

# Refuse any figure looser than the kit, the specification or the grade's floor
proc at_least {name value floor} {
    if {$value < $floor - 1e-9} { refuse "$name $value is below $floor" }
}
proc at_most {name value ceiling} {
    if {$value > $ceiling + 1e-9} { refuse "$name $value is above $ceiling" }
}
at_least cell_late $grade(cell_late) [expr {1.0 + $ocv + $aging}]
at_most cell_early $grade(cell_early) [expr {1.0 - $ocv}]
at_least net_late $grade(net_late) [expr {1.0 + $ocv}]
at_most net_early $grade(net_early) [expr {1.0 - $ocv}]
at_least sram_late $grade(sram_late) [expr {$grade(cell_late) * (1.0 + $typical_only)}]
at_most sram_early $grade(sram_early) [expr {1.0 - $typical_only}]
at_most data_transition_ps $grade(data_transition_ps) [expr {min($kit_transition_ps, $spec_transition_ps)}]
at_most clock_transition_ps $grade(clock_transition_ps) [expr {min($grade(data_transition_ps), $clock_transition_floor_ps)}]

lassign $grade(clock_layers) clock_bottom clock_top
foreach layer [list $clock_bottom $clock_top] {
    if {![regexp {^M([0-9])$} $layer]} { refuse "clock layer $layer is not a metal layer" }
}
set bottom [string range $clock_bottom 1 end]
set top [string range $clock_top 1 end]
if {$bottom > $top} { refuse "clock layers $grade(clock_layers) are upside down" }
if {$bottom < [string range [lindex $trunk_layers 0] 1 end] || $top > [string range [lindex $trunk_layers 1] 1 end]} {
    refuse "clock layers $grade(clock_layers) reach outside $trunk_layers"
}
if {$top > [string range $top_layer 1 end]} { refuse "clock layer $clock_top is above the signal top layer $top_layer" }

# Liberty copies with the transition limit lowered, never raised
file mkdir $option(-out)/lib
foreach path $kit_libs {
    set text [read_liberty_text $path]
    set limit [expr {$grade(data_transition_ps) / [time_scale_ps $text $path]}]
    set lowered 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*(?:default_)?max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
            if {$value > $limit} {
                set line "$head[format %g $limit]$tail"
                incr lowered
            }
        }
        lappend lines $line
    }
    set name [file rootname [file tail $path]]
    if {[file extension $name] ne ".lib"} { set name [file tail $path] }
    set channel [open $option(-out)/lib/$name w]
    puts $channel "/* Run-time copy of the kit's $name: max_transition lowered to $grade(data_transition_ps) ps */"
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "grade_setup: $name: $lowered limits lowered"

    # The SRAMs have a typical view only: each corner of a timing session
    # gets a copy under a library name of its own
    set cell [file rootname $name]
    if {$cell in $grade(sram_cells)} {
        foreach corner {SS TT FF} {
            set channel [open $option(-out)/lib/${cell}_$corner.lib w]
            puts $channel "/* Run-time copy of the kit's $name for the $corner corner: max_transition lowered to $grade(data_transition_ps) ps */"
            regsub {library\s*\(\s*[A-Za-z0-9_]+\s*\)} [join $lines \n] "library(${cell}_$corner)" renamed
            puts -nonewline $channel $renamed
            close $channel
        }
    }
}

# Derates, sourced by the SDC of every mode
set channel [open $option(-out)/grade.sdc w]
puts $channel "# Run-time grade of rtt, written by scripts/grade_setup.tcl"
puts $channel ""
puts $channel "# OCV and aging on every cell, OCV on nets"
puts $channel "set_timing_derate -cell_delay -late $grade(cell_late)"
puts $channel "set_timing_derate -cell_delay -early $grade(cell_early)"
puts $channel "set_timing_derate -net_delay -late $grade(net_late)"
puts $channel "set_timing_derate -net_delay -early $grade(net_early)"
puts $channel ""
puts $channel "# Typical-only SRAM views: one instance derate, which replaces the global one"
foreach cell $grade(sram_cells) {
    puts $channel "set_timing_derate -cell_delay -late $grade(sram_late) \[get_cells -filter \"ref_name == $cell\" *\]"
    puts $channel "set_timing_derate -cell_delay -early $grade(sram_early) \[get_cells -filter \"ref_name == $cell\" *\]"
}
puts $channel ""
puts $channel "# Transition limits"
puts $channel "set_max_transition $grade(data_transition_ps) \[current_design\]"
puts $channel "set_max_transition $grade(clock_transition_ps) -clock_path \[all_clocks\]"
close $channel

# Clock trunk layers, sourced by the flow before the clock tree
set channel [open $option(-out)/clock_layers.tcl w]
puts $channel "# Run-time grade of rtt, written by scripts/grade_setup.tcl"
puts $channel ""
puts $channel "# Clock trunks on $clock_bottom to $clock_top"
puts $channel "set_wire_rc -clock -layer $clock_bottom"
puts $channel "set_routing_layers -clock $clock_bottom-$clock_top"
close $channel

# Record of what was applied
set channel [open $option(-out)/grade.txt w]
foreach key [lsort [array names grade]] { puts $channel "$key $grade($key)" }
puts $channel "kit_transition_ps $kit_transition_ps"
puts $channel "kit $option(-kit)"
close $channel
puts "grade_setup: grade written to $option(-out)"
