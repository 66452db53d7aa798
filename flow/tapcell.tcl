# Tap cells

# Cut the rows at the macros
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Cut the rows under the pin-edge blockages
# A row under a hard blockage would get tap and end cap cells inside it. Each
# such row is split at the blockage, and a piece of ten sites or fewer is
# dropped.
set block [ord::get_db_block]
set split 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax] || [$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax]} continue
        set site [$row getSite]
        set width [$site getWidth]
        lassign [$row getOrigin] x0 y0
        set orient [$row getOrient]
        set name [$row getName]
        set left_sites [expr {([$box xMin] - $x0) / $width}]
        set right_x [expr {$x0 + $width * int(ceil(double([$box xMax] - $x0) / $width))}]
        set right_sites [expr {([$rbox xMax] - $right_x) / $width}]
        odb::dbRow_destroy $row
        if {$left_sites > 10} { odb::dbRow_create $block ${name}_a $site $x0 $y0 $orient HORIZONTAL $left_sites $width }
        if {$right_sites > 10} { odb::dbRow_create $block ${name}_b $site $right_x $y0 $orient HORIZONTAL $right_sites $width }
        incr split
    }
}
puts "tapcell: $split rows cut at the pin-edge blockages"

# Place tap and end cap cells
tapcell -distance 25 -tapcell_master "$::env(TAP_CELL_NAME)" -endcap_master "$::env(TAP_CELL_NAME)" \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
