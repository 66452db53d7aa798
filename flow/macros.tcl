# Macro placement

# Three columns run north to south. Column A holds the even macros of threads
# 0 to 4 facing east (MY), column B their odd partners facing west (R0), and
# column C both macros of threads 5 and 6 facing east, back to back with B.
# Column C keeps a gap at mid height for the write control.
set strip_width 26.0
# Channel AB takes the access logic of ten banks, both write buses and the
# thread multiplexers. At 24 um its global route overflowed, and at 30 um the
# tree's setup slack went from -69 to +1 ps, so the east region gives 6 um.
set channel_width 30.0
set back_gap 2.5
set halo 2.0
set mouth_depth 6.0
set row_grid 2.16
set site 0.054

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]

# Find the banks by master, and thread and parity by name
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {![regexp {g_thread\W*(\d+)\W.*u_bank_(even|odd)} [$inst getName] -> thread parity]} {
        error "macros: cannot tell thread and parity of [$inst getName]"
    }
    dict set banks $thread,$parity $inst
    set master [$inst getMaster]
}
if {[dict size $banks] != 14} {
    error "macros: found [dict size $banks] banks, expected 14"
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Work out columns and slots
# Columns land on whole sites, slots on the 2.16 um grid.
set column_a [expr {$core_x + $site * round($strip_width / $site)}]
set column_b [expr {$column_a + $site * round(($width + $channel_width) / $site)}]
set column_c [expr {$column_b + $site * round(($width + $back_gap) / $site)}]
set pitch [expr {$row_grid * ceil(($height + 2 * $halo) / $row_grid)}]
set top [expr {$core_y + $row_grid * floor(($core_height - $height) / $row_grid)}]

# Stack columns A and B around a crossing gap
# Above a macro only M6 runs east to west. The wires between channel AB and
# the east region (both write buses and the partial read results) cross
# column B near mid height, where column C's gap holds the write control.
# With the five banks spread evenly, they came down onto the pin edges of the
# middle banks, and detailed route left its markers there (run r13). Three
# banks stack from the top and two from the bottom, so that the crossing has
# a gap of about 42 um with M2, M4 and M6 and no bank pins beside it.
set slots [list $top [expr {$top - $pitch}] [expr {$top - 2 * $pitch}] [expr {$core_y + $pitch}] $core_y]

# Place the banks
proc place_bank {inst x y orient halo} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo 0
    puts [format "macros: %-44s %-3s at %7.3f %7.3f" [$inst getName] $orient $x $y]
}
for {set thread 0} {$thread < 5} {incr thread} {
    set y [lindex $slots $thread]
    place_bank [dict get $banks $thread,even] $column_a $y MY $halo
    place_bank [dict get $banks $thread,odd] $column_b $y R0 $halo
}
place_bank [dict get $banks 5,even] $column_c $top MY $halo
place_bank [dict get $banks 5,odd] $column_c [expr {$top - $pitch}] MY $halo
place_bank [dict get $banks 6,even] $column_c [expr {$core_y + $pitch}] MY $halo
place_bank [dict get $banks 6,odd] $column_c $core_y MY $halo

# Keep the pin edges in channel AB clear
# Every pin of a bank lies on the edge that faces the channel, and the merge
# logic was placed 2 to 8 um from it, so the router had no room left for pin
# access there (run r20: 13 of its 23 markers reach into or stop short of a
# bank's pin). A hard blockage 2 um wide beyond each halo keeps cells off
# those edges, and flow/tapcell.tcl cuts the rows under it.
set pin_keepout 2.0
for {set thread 0} {$thread < 5} {incr thread} {
    set y [lindex $slots $thread]
    set y1 [expr {round(($y - $halo) * $dbu)}]
    set y2 [expr {round(($y + $height + $halo) * $dbu)}]
    foreach {xa xb} [list [expr {$column_a + $width + $halo}] [expr {$column_a + $width + $halo + $pin_keepout}] \
                         [expr {$column_b - $halo - $pin_keepout}] [expr {$column_b - $halo}]] {
        odb::dbBlockage_create $block [expr {round($xa * $dbu)}] $y1 [expr {round($xb * $dbu)}] $y2
    }
}
puts "macros: hard blockages of $pin_keepout um beside the ten pin edges in channel AB"

# Keep the south mouth of channel AB clear
# The placer would fill it with logic, and routes into the channel crowd there.
# The blockage stops at the core's edge.
set bottom [lindex $slots 4]
set x1 [expr {round(($column_a + $width + $halo) * $dbu)}]
set x2 [expr {round(($column_b - $halo) * $dbu)}]
set y1 [expr {max([$core yMin], round(($bottom - $mouth_depth) * $dbu))}]
set y2 [expr {round(($bottom + $mouth_depth) * $dbu)}]
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
$blockage setSoft
puts [format "macros: soft blockage %.1f %.1f %.1f %.1f" \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
