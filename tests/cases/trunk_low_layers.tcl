# Negative case of the clock trunk check: a copy of a database in which the
# net from the clk port to the root of its tree is wired on M2 and M3 alone
#   TRUNK_LOW_IN=... TRUNK_LOW_OUT=... openroad -exit -no_init tests/cases/trunk_low_layers.tcl

read_db $::env(TRUNK_LOW_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set port [$block findBTerm clk]
set net [$port getNet]

if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] port_x port_y

# One L from the port to each pin: along M2, then up M3
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint $port_x $port_y
    $encoder addPoint $pin_x $port_y
    $encoder addTechVia [$tech findVia VIA23]
    $encoder addPoint $pin_x $pin_y
}
$encoder end

puts "trunk_low_layers: [$net getName] wired on M2 and M3 to [llength [$net getITerms]] pins"
write_db $::env(TRUNK_LOW_OUT)
