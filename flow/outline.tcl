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
set margin $grid
puts [format "outline: cells %.0f um2 planned (%.0f synthesised), macros %.0f um2, %.0f%% utilisation" \
    $planned_area $cell_area $macro_area $::env(OUTLINE_UTILIZATION)]
puts [format "outline: core %.2f x %.2f um (%.0f um2), margin %.2f um" $width $height [expr {$width * $height}] $margin]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# Repair margins for this stage
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_FLOORPLAN)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_FLOORPLAN)
