# Core outline

# The core holds the cells and the macros at the target utilisation, as a 3:2
# rectangle with the long edge east. Both edges are multiples of 2.16 um, the
# common multiple of the 0.27 um rows and the 0.048 um M4 tracks, so that
# macros placed on that grid have their pins on track.
set grid 2.16
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the macro area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the planned cell area, or else grow the synthesised area by 18.5% for
# scan, the clock tree and repair.
if {[info exists ::env(OUTLINE_CELL_AREA)] && $::env(OUTLINE_CELL_AREA) ne ""} {
    set planned_area $::env(OUTLINE_CELL_AREA)
} else {
    set planned_area [expr {$cell_area * 1.185}]
}

# Work out the core
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr {($planned_area + $macro_area) / $utilization}]
set width [expr {$grid * round(sqrt($core_area / $aspect) / $grid)}]
set height [expr {$grid * round($width * $aspect / $grid)}]

# Keep the die itself 3:2
# The die is the block's outline in its LEF. The margin is 2.16 um east, west
# and south, and the north margin brings the die to the core's aspect. The
# core's corner stays on the 2.16 um grid from the die's origin, from which the
# routing tracks start: with 3.24 um at the south, the macros' M4 pins lay
# half a track off their tracks, and detailed route found no way into the
# pins of column B (DRT-0255, run r15b).
set margin_x $grid
set margin_south $grid
set margin_north [expr {$aspect * ($width + 2 * $margin_x) - $height - $margin_south}]
set row 0.27
set margin_north [expr {$row * round($margin_north / $row)}]
puts [format "outline: cells %.0f um2 planned (%.0f synthesised), macros %.0f um2, %.0f%% utilisation" \
    $planned_area $cell_area $macro_area $::env(OUTLINE_UTILIZATION)]
puts [format "outline: core %.2f x %.2f um (%.0f um2), margin %.2f um east, west and south, %.2f um north" \
    $width $height [expr {$width * $height}] $margin_x $margin_north]
puts [format "outline: die %.2f x %.2f um (%.0f um2), height/width %.4f" \
    [expr {$width + 2 * $margin_x}] [expr {$height + $margin_south + $margin_north}] \
    [expr {($width + 2 * $margin_x) * ($height + $margin_south + $margin_north)}] \
    [expr {($height + $margin_south + $margin_north) / ($width + 2 * $margin_x)}]]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_south [expr {$margin_x + $width}] [expr {$margin_south + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $width}] [expr {$margin_south + $margin_north + $height}]]

# Repair margins for this stage
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_FLOORPLAN)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_FLOORPLAN)
