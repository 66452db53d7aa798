# Detailed route set-up

# Block the M3 track beside a crowded pin edge
# The banks cover M1 to M4 and their pins lie on M4 at one edge. Where the
# last M3 track outside that edge leaves room for an M3 wire but not for the
# M2 end of a VIA23 on it, the router drops vias there that miss M2 spacing
# to the bank: column B's west edge lies 27 nm from its track, and it held
# every M2 marker at a pin edge in runs r20 to r23. An M3 blockage over that
# track, from its far side to the bank, keeps the vias off it. It is added
# at this stage, not in the floorplan, so that placement and global route
# stay as they are: their results moved far with a 54 nm shift of column B
# (record r25).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m3_tracks [[$block findTrackGrid $m3] getGridX]
set track_origin [lindex $m3_tracks 0]
set track_step [expr {[lindex $m3_tracks 1] - $track_origin}]
foreach box [[$tech findVia VIA23] getBoxes] {
    if {[$box getTechLayer] eq $m2} { set via_reach [$box xMax] }
}
set half_width [expr {[$m3 getWidth] / 2}]
set wire_room [expr {$half_width + [$m3 getSpacing]}]
set via_room [expr {$via_reach + [$m2 getSpacing]}]

set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]

    # Find the last track outside the pin edge
    if {[$inst getOrient] eq "MY"} {
        set edge [$box xMax]
        set gap [expr {($track_origin - $edge) % $track_step}]
        set track [expr {$edge + $gap}]
        set x1 $edge
        set x2 [expr {$track + $half_width}]
    } else {
        set edge [$box xMin]
        set gap [expr {($edge - $track_origin) % $track_step}]
        set track [expr {$edge - $gap}]
        set x1 [expr {$track - $half_width}]
        set x2 $edge
    }
    if {$gap < $wire_room || $gap >= $via_room} continue

    odb::dbObstruction_create $block $m3 $x1 [$box yMin] $x2 [$box yMax]
    incr blocked
}
puts "drt_pre: M3 blocked on the last track outside $blocked bank pin edges"
