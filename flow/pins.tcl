# Pin placement

# Pins follow the pin-order file, south to north on each edge. West pins share
# the middle third of the edge, east pins the whole edge less 2 um at each end.
# Each pin lands on a track of its own layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Read the order
set order [dict create west {} east {}]
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer pin
    if {![dict exists $order $edge] || [$block findBTerm $pin] eq "NULL"} {
        close $file
        error "pins: bad line in $::env(PIN_ORDER_FILE): $line"
    }
    dict lappend order $edge [list $pin $layer]
}
close $file

# Check that every port is listed
set listed [concat {*}[lmap {edge pins} $order {lmap entry $pins {lindex $entry 0}}]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        error "pins: [$bterm getName] is missing from $::env(PIN_ORDER_FILE)"
    }
}

# Span of each edge
set spans [dict create \
    west [list [expr {$die_height / 3}] [expr {2 * $die_height / 3}]] \
    east [list 2.0 [expr {$die_height - 2.0}]]]

# Find each layer's horizontal tracks
set tracks [dict create]
foreach layer [lsort -unique [lmap entry [concat {*}[dict values $order]] {lindex $entry 1}]] {
    set lines [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    set origin [expr {double([lindex $lines 0]) / $dbu}]
    set pitch [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    dict set tracks $layer [list $origin $pitch $width]
}

# Place the pins
foreach edge {west east} {
    lassign [dict get $spans $edge] low high
    set pins [dict get $order $edge]
    set step [expr {($high - $low) / [llength $pins]}]
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    set index 0
    foreach entry $pins {
        lassign $entry pin layer
        lassign [dict get $tracks $layer] origin pitch width
        set y [expr {$low + ($index + 0.5) * $step}]
        set y [expr {$origin + $pitch * round(($y - $origin) / $pitch)}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list 0.4 $width] -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $pins] on the $edge edge from [format %.1f $low] to [format %.1f $high] um, pitch [format %.3f $step] um"
}
