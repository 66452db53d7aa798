# Signal wire on M8

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M8]

# Pick a routed signal net
set picked ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] == 0} continue
    set picked $net
    break
}
if {$picked eq ""} {
    puts "signal_above_m7: no routed signal net in $::env(SOURCE_ODB)"
    exit 1
}

# Replace its wire by a 2 um segment on M8
set box [[lindex [$picked getITerms] 0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder begin [$picked getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 2000}] [$box yMin]
$encoder end
puts "signal_above_m7: net [$picked getName] now routed on M8"
write_db $::env(BAD_ODB)
