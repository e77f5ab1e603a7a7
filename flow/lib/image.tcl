# Outline dump of a stage database for flow/lib/image.py: IMAGE_DB and IMAGE_BOXES set
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set channel [open $::env(IMAGE_BOXES) w]

proc box_line {kind box} {
    return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $channel [box_line die [$block getDieArea]]
puts $channel [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    puts $channel [box_line $kind [$inst getBBox]]
    if {$kind eq "macro"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin_box [$iterm getBBox]
            puts $channel [box_line macro_pin $pin_box]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $channel [box_line pin $box]
        }
    }
}
close $channel
