# Cell in a pin-edge blockage

# Move one placed standard cell into the first hard blockage.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set area ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set area [$blockage getBBox]; break }
}
if {$area eq ""} { error "cell_in_pin_keepout: the database has no hard blockage" }
set chosen ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    if {[regexp {^TAP} [$master getName]]} continue
    set chosen $inst
    break
}
if {$chosen eq ""} { error "cell_in_pin_keepout: no placed standard cell" }
$chosen setPlacementStatus PLACED
$chosen setLocation [$area xMin] [$area yMin]
puts "cell_in_pin_keepout: moved [$chosen getName] to [$area xMin] [$area yMin]"
write_db $::env(BAD_ODB)
