# Bank off its track offset

# Move the first bank that faces west one site west, where its pin edge lies
# 27 nm from an M3 track.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set chosen ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} { error "bank_edge_off_track: the database has no bank facing west" }
set box [$chosen getBBox]
$chosen setPlacementStatus PLACED
$chosen setLocation [expr {[$box xMin] - $site}] [$box yMin]
$chosen setPlacementStatus FIRM
set dbu [$block getDbUnitsPerMicron]
puts [format "bank_edge_off_track: moved %s one site west to x %.3f um" [$chosen getName] [expr {double([$box xMin] - $site) / $dbu}]]
write_db $::env(BAD_ODB)
