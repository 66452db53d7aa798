# Pin edge track left open

# Take every M3 blockage out of a copy of the routed database.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m3} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {!$removed} { error "pin_track_unblocked: the database has no M3 blockage" }
puts "pin_track_unblocked: removed $removed M3 blockages"
write_db $::env(BAD_ODB)
