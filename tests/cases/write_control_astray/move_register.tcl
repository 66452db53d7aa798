# Write control register in channel AB

# Move one of the write scheduler's registers to where run r26 placed it.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chosen ""
foreach inst [$block getInsts] {
    if {[string match {u_scheduler.u_wb_bus.read_target*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} { error "write_control_astray: no read target register of the writeback bus" }
$chosen setLocation [expr {round(76.3 * $dbu)}] [expr {round(264.6 * $dbu)}]
puts "write_control_astray: moved [$chosen getName] to x 76.3 y 264.6 um"
write_db $::env(BAD_ODB)
