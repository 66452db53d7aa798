# Write control region

# The write scheduler decides every macro claim from the buffers' entry flags
# and the port registers on the east edge, and its retire outputs cross to
# the scoreboard in the control strip within the same clock. Left to the
# placer, this logic settled at one end of channel AB or the other from small
# changes of the netlist (runs r25 and r26). Its registers and the logic
# between them are held in column C's gap, in line with the crossing gap of
# columns A and B. The 256-bit data registers of the buffers and buses stay
# free, since the gap cannot hold them at its density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo 2.0
set row_grid 2.16
set density $::env(PLACE_DENSITY)

# Find the gap between column C's upper and lower pairs of banks
set east_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_thread\W*(\d+)\W} [$inst getName] -> thread] || $thread < 5} continue
    lappend east_banks $inst
}
if {[llength $east_banks] != 4} {
    error "write_region: found [llength $east_banks] banks of threads 5 and 6, expected 4"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gap_x1 [tcl::mathfunc::min {*}[lmap inst $east_banks { [$inst getBBox] xMin }]]
set gap_x2 [tcl::mathfunc::max {*}[lmap inst $east_banks { [$inst getBBox] xMax }]]
set gap_y1 [tcl::mathfunc::max {*}[lmap inst $east_banks { expr {[[$inst getBBox] yMax] < $middle ? [[$inst getBBox] yMax] : [$core yMin]} }]]
set gap_y2 [tcl::mathfunc::min {*}[lmap inst $east_banks { expr {[[$inst getBBox] yMin] > $middle ? [[$inst getBBox] yMin] : [$core yMax]} }]]
set gap_y1 [expr {$gap_y1 + round($halo * $dbu)}]
set gap_y2 [expr {$gap_y2 - round($halo * $dbu)}]

# Collect the control registers by name
# Clock gates stay beside the flip-flops that they drive.
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_scheduler|u_wb_buffer|u_mr_buffer)\.} $name]} continue
    if {[regexp {data\\?\[} $name] || [regexp {^ICG} [[$inst getMaster] getName]]} continue
    dict set members $inst 1
}
set registers [dict size $members]
if {$registers == 0} {
    error "write_region: no control register of the write scheduler or buffers found"
}

# Walk the logic between them
# A gate joins when it lies on a path from one control register to another,
# so the claim logic comes along while the port, data and scoreboard logic
# stays out.
proc cone {members direction} {
    set found [dict create]
    set pending [dict keys $members]
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                    set cell [$other getInst]
                    set master [$cell getMaster]
                    if {[$master isBlock] || [$master isSequential] || [regexp {^ICG} [$master getName]]} continue
                    if {[dict exists $found $cell] || [dict exists $members $cell]} continue
                    dict set found $cell 1
                    lappend next $cell
                }
            }
        }
        set pending $next
    }
    return $found
}
set fanout [cone $members forward]
set fanin [cone $members backward]
set gates 0
dict for {inst unused} $fanout {
    if {[dict exists $fanin $inst]} {
        dict set members $inst 1
        incr gates
    }
}

# Take the hard blockages off for global placement
# Global placement counts every placement blockage of the core as fixed area
# inside each region (GPL-0017 in its log). A region sized for its cells alone
# got a negative target density and its cells collapsed into one corner, and
# one sized for the blockages as well kept 1,200 um2 of the gap from the
# gather logic, which then crowded channel AB. The rows under the hard
# blockages are cut, so global placement cannot use their area without them,
# and flow/place_post.tcl puts them back.
set ::hard_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# Size the region from the cells at the placement density
# The soft blockages still count against it. It starts at the gap's south
# end, in line with the crossing.
set area 0.0
dict for {inst unused} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set blocked 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}
set width [expr {double($gap_x2 - $gap_x1) / $dbu}]
set height [expr {$row_grid * ceil(($area / $density + $blocked) / $width / $row_grid)}]
set y2 [expr {min($gap_y2, $gap_y1 + round($height * $dbu))}]

# Make the region and its group
set region [odb::dbRegion_create $block write_control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $gap_x1 $gap_y1 $gap_x2 $y2
set group [odb::dbGroup_create $region write_control]
dict for {inst unused} $members {
    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
}
puts [format "write_region: %d registers and %d gates, %.0f um2, and %.0f um2 of blockages, in x %.1f to %.1f y %.1f to %.1f um" \
    $registers $gates $area $blocked [expr {$gap_x1 / double($dbu)}] [expr {$gap_x2 / double($dbu)}] \
    [expr {$gap_y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
