# Global-route usage in a window

# Read the database unless the session holds one
# GRT_USAGE_DB names a database after global route. GRT_USAGE_WINDOW and the
# optional GRT_USAGE_REFERENCE give x1 y1 x2 y2 in die um.
if {[[ord::get_db] getChip] eq "NULL"} {
    if {![info exists ::env(GRT_USAGE_DB)] || ![file readable $::env(GRT_USAGE_DB)]} {
        error "grt_usage: no design loaded and GRT_USAGE_DB names no readable database"
    }
    puts "grt_usage: reading $::env(GRT_USAGE_DB)"
    read_db $::env(GRT_USAGE_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Check the router's grid
# Global route stores the tracks of each gcell and its usage, and counts the
# tracks lost to blockages and layer adjustment as used. The net usage is
# counted again from the guides, and the difference is taken as lost.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "grt_usage: the database holds no gcell grid, so global route has not run on it"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "grt_usage: the gcell grid is empty"
}
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set tracks 0.0
    for {set x 0} {$x < [llength $grid_x]} {incr x 7} {
        set tracks [expr {$tracks + [$grid getCapacity $layer $x [expr {[llength $grid_y] / 2}]]}]
    }
    if {$tracks > 0} {
        lappend layers $layer
        set horizontal([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    }
}
if {[llength $layers] == 0} {
    error "grt_usage: the gcell grid holds no tracks on any layer"
}
puts "grt_usage: gcell grid [llength $grid_x] x [llength $grid_y], layers [lmap layer $layers {$layer getName}]"

# Read the windows
proc read_window {variable} {
    set text [string trim $::env($variable)]
    set number {-?[0-9]+(?:\.[0-9]*)?}
    if {![regexp "^($number)\\s+($number)\\s+($number)\\s+($number)\$" $text -> x1 y1 x2 y2]} {
        error "grt_usage: $variable must be x1 y1 x2 y2 in um, not '$text'"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] left bottom right top
    if {$left >= $right || $bottom >= $top} {
        error "grt_usage: $variable is empty"
    }
    if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]} {
        error "grt_usage: $variable lies partly outside the die"
    }
    return [list $left $bottom $right $top]
}
if {![info exists ::env(GRT_USAGE_WINDOW)]} {
    error "grt_usage: GRT_USAGE_WINDOW is not set"
}
set windows [dict create window [read_window GRT_USAGE_WINDOW]]
if {[info exists ::env(GRT_USAGE_REFERENCE)] && [string trim $::env(GRT_USAGE_REFERENCE)] ne ""} {
    dict set windows reference [read_window GRT_USAGE_REFERENCE]
}

# Map coordinates to gcells
proc gcell_x {value} { return [expr {max(0, [lsearch -integer -sorted -bisect $::grid_x $value])}] }
proc gcell_y {value} { return [expr {max(0, [lsearch -integer -sorted -bisect $::grid_y $value])}] }
dict for {name box} $windows {
    lassign $box left bottom right top
    dict set span $name [list [gcell_x $left] [gcell_y $bottom] \
        [gcell_x [expr {$right - 1}]] [gcell_y [expr {$top - 1}]]]
}

# Find the macro pin edges in each window
# The band is the strip outside a macro's pin edge, 2 um deep by default (the
# halo). Macro pins take planar access only, so each pin needs an M4 track
# out through this strip however global route reached it.
set band_depth 2.0
if {[info exists ::env(GRT_USAGE_PIN_BAND)]} { set band_depth $::env(GRT_USAGE_PIN_BAND) }
if {![string is double -strict $band_depth] || $band_depth <= 0} {
    error "grt_usage: GRT_USAGE_PIN_BAND must be a depth in um, not '$band_depth'"
}
set band_depth [expr {round($band_depth * $dbu)}]
set edges_found {}
dict for {name box} $windows {
    lassign $box left bottom right top
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        set pins 0
        set west 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set middle_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set middle_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {$middle_y < $bottom || $middle_y >= $top} continue
            if {$middle_x < $left - $band_depth || $middle_x >= $right + $band_depth} continue
            incr pins
            if {$middle_x - [$outline xMin] < [$outline xMax] - $middle_x} { incr west }
        }
        if {$pins == 0} continue
        if {2 * $west > $pins} {
            set x1 [expr {[$outline xMin] - $band_depth}]
            set x2 [$outline xMin]
            set side west
        } else {
            set x1 [$outline xMax]
            set x2 [expr {[$outline xMax] + $band_depth}]
            set side east
        }
        set y1 [expr {max($bottom, [$outline yMin])}]
        set y2 [expr {min($top, [$outline yMax])}]
        set band [list [gcell_x [expr {max($x1, $left)}]] [gcell_y $y1] \
            [gcell_x [expr {min($x2, $right) - 1}]] [gcell_y [expr {$y2 - 1}]]]
        lappend edges_found [list $name $inst $side $pins $band]
    }
}

# Sort the nets into classes
# A net is traced back through buffers and inverters to the cell that makes
# its value, so that repeaters and hold buffers count with the signal they
# carry. Logic with no named source is placed by where its value goes.
set class_order {clock {writeback bus data} {message-return bus data} {bus address and enable} {bank read data}
    {partial read results} {gather window and crossbar} {bank write merge} {bank write data}
    {bank address and enable} {other logic}}
set prefix_order {hold place wire rebuffer clkbuf clkload load_slew split input output none}
set search_limit 400

proc is_buffer {master} { return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]] }
proc is_register {master} { return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc source_net {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![is_buffer [$inst getMaster]]} break
        set previous "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set previous [$iterm getNet] }
        }
        if {$previous eq "NULL"} break
        set net $previous
    }
    return $net
}

# Follow a value forward to registers, macro pins and read results
proc destinations {net} {
    global destination_cache search_limit
    if {[info exists destination_cache($net)]} { return $destination_cache($net) }
    set found {}
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue] > 0 && [dict size $seen] < $search_limit} {
        set queue [lassign $queue current]
        if {[regexp {^(even|odd)_data} [$current getName]]} { lappend found read }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend found [expr {[string match wd_in* [[$iterm getMTerm] getName]] ? "write" : "control"}]
                continue
            }
            if {[is_register $master]} {
                lappend found [lindex [split [$inst getName] .] 0]
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next eq "NULL" || [dict exists $seen $next]} continue
                dict set seen $next 1
                lappend queue $next
            }
        }
    }
    set destination_cache($net) [lsort -unique $found]
    return $destination_cache($net)
}

proc classify {net} {
    if {[$net getSigType] eq "CLOCK"} { return clock }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match rd_out* $pin]} { return {bank read data} }
        if {[string match wd_in* $pin]} { return {bank write data} }
        if {$pin eq "clk"} { return clock }
        return {bank address and enable}
    }
    set source [source_net $net]
    set driver [driver_of $source]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} { return {bank read data} }
        if {[is_register [$inst getMaster]]} {
            if {[string match {u_scheduler.u_wb_bus.write_data*} $name]} { return {writeback bus data} }
            if {[string match {u_scheduler.u_mr_bus.write_data*} $name]} { return {message-return bus data} }
            if {[string match {u_scheduler.*} $name]} { return {bus address and enable} }
            if {[string match {u_regfile.*} $name]} { return {bank address and enable} }
            if {[string match {u_gather.*} $name]} { return {gather window and crossbar} }
        }
    }
    set found [destinations $source]
    if {"read" in $found} { return {partial read results} }
    if {"write" in $found} { return {bank write merge} }
    if {"control" in $found} { return {bank address and enable} }
    if {"u_gather" in $found || "u_operand" in $found} { return {gather window and crossbar} }
    return {other logic}
}

# Name the driver's repeater prefix
proc prefix_of {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return none }
    if {[regexp {^(hold|place|wire|rebuffer|clkbuf|clkload|load_slew|split|input|output)[0-9]} [[$driver getInst] getName] -> prefix]} {
        return $prefix
    }
    return none
}

# Count each net's guides on gcell edges
# A guide in its layer's direction takes one track on every gcell edge it
# crosses, which is what global route counts. The edge to the next gcell is
# booked to the gcell it leaves, as the router stores it.
set start [clock seconds]
set boxes [dict values $windows]
set union_left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set union_bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set union_right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set union_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set net_file ""
if {[info exists ::env(GRT_USAGE_NETS)] && $::env(GRT_USAGE_NETS) ne ""} {
    set net_file [open $::env(GRT_USAGE_NETS) w]
    puts $net_file "window|net|class|driver prefix|gcell edges|source"
}
set guide_count 0
set routed_nets 0
array set used {}
array set class_used {}
array set prefix_used {}
array set class_nets {}
array set band_used {}
array set crossing {}
array set crossing_at {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    incr routed_nets
    incr guide_count [llength $guides]
    set edges [dict create]
    foreach guide $guides {
        set rect [$guide getBox]
        set left [$rect xMin]
        set bottom [$rect yMin]
        set right [$rect xMax]
        set top [$rect yMax]
        if {$right <= $union_left || $left >= $union_right || $top <= $union_bottom || $bottom >= $union_top} continue
        set layer_name [[$guide getLayer] getName]
        if {![info exists horizontal($layer_name)]} continue
        set x1 [gcell_x $left]
        set x2 [gcell_x [expr {$right - 1}]]
        set y1 [gcell_y $bottom]
        set y2 [gcell_y [expr {$top - 1}]]
        if {$horizontal($layer_name)} {
            for {set y $y1} {$y <= $y2} {incr y} {
                for {set x $x1} {$x < $x2} {incr x} { dict set edges $layer_name,$x,$y 1 }
            }
        } else {
            for {set x $x1} {$x <= $x2} {incr x} {
                for {set y $y1} {$y < $y2} {incr y} { dict set edges $layer_name,$x,$y 1 }
            }
        }
    }
    if {[dict size $edges] == 0} continue

    # Note which macros the net reaches
    set macros {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend macros [$iterm getInst] }
    }

    # Book the edges to the windows and pin bands
    set class ""
    dict for {name box} $windows {
        lassign [dict get $span $name] wx1 wy1 wx2 wy2
        set inside 0
        foreach key [dict keys $edges] {
            lassign [split $key ,] layer_name x y
            set side ""
            if {$horizontal($layer_name) && $y >= $wy1 && $y <= $wy2} {
                if {$x == $wx1 - 1} { set side west } elseif {$x == $wx2} { set side east }
            } elseif {!$horizontal($layer_name) && $x >= $wx1 && $x <= $wx2} {
                if {$y == $wy1 - 1} { set side south } elseif {$y == $wy2} { set side north }
            }
            if {$side ne "" || ($x >= $wx1 && $x <= $wx2 && $y >= $wy1 && $y <= $wy2)} {
                if {$class eq ""} {
                    set class [classify $net]
                    set prefix [prefix_of $net]
                }
            }
            if {$side ne ""} {
                incr crossing($name,$side,$class)
                incr crossing_at($name,$layer_name,$x,$y)
            }
            if {$x < $wx1 || $x > $wx2 || $y < $wy1 || $y > $wy2} continue
            incr used($name,$layer_name,$x,$y)
            incr class_used($name,$class,$layer_name)
            incr prefix_used($name,$prefix,$layer_name)
            incr inside
            foreach found $edges_found {
                lassign $found band_window inst pin_side pins band
                if {$band_window ne $name} continue
                lassign $band bx1 by1 bx2 by2
                if {$x < $bx1 || $x > $bx2 || $y < $by1 || $y > $by2} continue
                set owner [expr {$inst in $macros ? "pin" : "other"}]
                incr band_used($name,[$inst getName],$owner,$layer_name)
            }
        }
        if {$inside > 0} {
            incr class_nets($name,$class)
            if {$net_file ne ""} {
                set driver [driver_of [source_net $net]]
                set source [expr {$driver eq "" ? "-" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
                puts $net_file [join [list $name [$net getName] $class $prefix $inside $source] "|"]
            }
        }
    }
}
if {$net_file ne ""} { close $net_file }
if {$routed_nets == 0} {
    error "grt_usage: no net has global-route guides, so the database holds no global route"
}
puts "grt_usage: $guide_count guides on $routed_nets nets read in [expr {[clock seconds] - $start}] s"

proc percent {part whole} {
    if {$whole <= 0} { return "-" }
    return [format %.1f [expr {100.0 * $part / $whole}]]
}
proc layer_header {first} {
    return [format "%-28s %s" $first [join [lmap layer $::layers {format %6s [$layer getName]}] " "]]
}

# Sum tracks and usage in a block of gcells
proc sum_block {name layer_name x1 y1 x2 y2} {
    global free_at used
    set free 0
    set total 0
    for {set x $x1} {$x <= $x2} {incr x} {
        for {set y $y1} {$y <= $y2} {incr y} {
            incr free $free_at($name,$layer_name,$x,$y)
            if {[info exists used($name,$layer_name,$x,$y)]} { incr total $used($name,$layer_name,$x,$y) }
        }
    }
    return [list $free $total]
}

# Report each window
# The profiles sum GRT_USAGE_STEP gcells per line, 10 by default.
set step 10
if {[info exists ::env(GRT_USAGE_STEP)]} { set step $::env(GRT_USAGE_STEP) }
if {![string is integer -strict $step] || $step < 1} {
    error "grt_usage: GRT_USAGE_STEP must be a number of gcells, not '$step'"
}
set mismatch_total 0
dict for {name box} $windows {
    lassign $box left bottom right top
    lassign [dict get $span $name] wx1 wy1 wx2 wy2
    puts ""
    puts [format "grt_usage: %s x %.2f to %.2f um, y %.2f to %.2f um (gcells %d to %d, %d to %d)" $name \
        [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] \
        $wx1 $wx2 $wy1 $wy2]

    # Count cells and pins
    set cells 0
    set cell_area 0.0
    set pins 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set outline [$inst getBBox]
        set middle_x [expr {([$outline xMin] + [$outline xMax]) / 2}]
        set middle_y [expr {([$outline yMin] + [$outline yMax]) / 2}]
        if {$middle_x < $left || $middle_x >= $right || $middle_y < $bottom || $middle_y >= $top} continue
        incr cells
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        set class "no output"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            incr pins
            if {[$iterm isOutputSignal]} { set class [classify [$iterm getNet]] }
        }
        incr class_cells($name,$class)
        set class_area($name,$class) [expr {([info exists class_area($name,$class)] ? $class_area($name,$class) : 0.0) + $area}]
    }
    set window_area [expr {double($right - $left) * ($top - $bottom)}]
    puts [format "grt_usage: %s holds %d cells (%.1f%% of its area) with %d connected pins" $name $cells [expr {100.0 * $cell_area / $window_area}] $pins]
    puts [format "%-28s %6s %6s" "cells by output class" cells area%]
    foreach class [concat $class_order {{no output}}] {
        if {![info exists class_cells($name,$class)]} continue
        puts [format "%-28s %6d %6.1f" $class $class_cells($name,$class) [expr {100.0 * $class_area($name,$class) / $window_area}]]
    }

    # Sum tracks, losses and usage by layer
    puts [format "%-6s %-4s %8s %8s %8s %8s %7s %6s %6s" layer dir tracks lost free used used% full over90]
    foreach layer $layers {
        set layer_name [$layer getName]
        set tracks 0; set lost 0; set used_total 0; set full 0; set high 0; set mismatch 0
        for {set x $wx1} {$x <= $wx2} {incr x} {
            for {set y $wy1} {$y <= $wy2} {incr y} {
                set capacity [expr {round([$grid getCapacity $layer $x $y])}]
                set usage [expr {round([$grid getUsage $layer $x $y])}]
                set nets [expr {[info exists used($name,$layer_name,$x,$y)] ? $used($name,$layer_name,$x,$y) : 0}]
                set loss [expr {$usage - $nets}]
                if {$loss < 0} { incr mismatch; set loss 0 }
                set free [expr {$capacity - $loss}]
                incr tracks $capacity
                incr lost $loss
                incr used_total $nets
                if {$free > 0 && $nets >= $free} { incr full }
                if {$free > 0 && $nets >= 0.9 * $free} { incr high }
                set free_at($name,$layer_name,$x,$y) $free
            }
        }
        set free_total($name,$layer_name) [expr {$tracks - $lost}]
        set used_sum($name,$layer_name) $used_total
        incr mismatch_total $mismatch
        puts [format "%-6s %-4s %8d %8d %8d %8d %7s %6d %6d" $layer_name \
            [expr {$horizontal($layer_name) ? "H" : "V"}] $tracks $lost [expr {$tracks - $lost}] $used_total \
            [percent $used_total [expr {$tracks - $lost}]] $full $high]
        if {$mismatch > 0} {
            puts "grt_usage: $name $layer_name has $mismatch gcells where the guides use more tracks than the router booked"
        }
    }

    # Split the used tracks by class
    puts ""
    puts "[layer_header {class, % of free tracks}]   nets"
    foreach class $class_order {
        set row [format "%-28s" $class]
        foreach layer $layers {
            set layer_name [$layer getName]
            set count [expr {[info exists class_used($name,$class,$layer_name)] ? $class_used($name,$class,$layer_name) : 0}]
            append row [format " %6s" [percent $count $free_total($name,$layer_name)]]
        }
        puts [format "%s %6d" $row [expr {[info exists class_nets($name,$class)] ? $class_nets($name,$class) : 0}]]
    }
    puts [format "%-28s %s" all [join [lmap layer $layers {format %6s [percent $used_sum($name,[$layer getName]) $free_total($name,[$layer getName])]}] " "]]

    # Split them by the driver's prefix
    puts ""
    puts [layer_header {driver prefix, % of free}]
    foreach prefix $prefix_order {
        set row [format "%-28s" $prefix]
        set any 0
        foreach layer $layers {
            set layer_name [$layer getName]
            set count [expr {[info exists prefix_used($name,$prefix,$layer_name)] ? $prefix_used($name,$prefix,$layer_name) : 0}]
            if {$count > 0} { set any 1 }
            append row [format " %6s" [percent $count $free_total($name,$layer_name)]]
        }
        if {$any} { puts $row }
    }

    # Count the tracks across each side
    # Horizontal layers cross the west and east sides, vertical layers the
    # south and north sides.
    set sides [dict create west [list [expr {$wx1 - 1}] $wy1 [expr {$wx1 - 1}] $wy2] east [list $wx2 $wy1 $wx2 $wy2] \
        south [list $wx1 [expr {$wy1 - 1}] $wx2 [expr {$wy1 - 1}]] north [list $wx1 $wy2 $wx2 $wy2]]
    set free_row [format "%-28s" "free tracks"]
    set used_row [format "%-28s" "used tracks"]
    set share_row [format "%-28s" "used, % of free"]
    dict for {side block_span} $sides {
        lassign $block_span sx1 sy1 sx2 sy2
        set free 0
        set total 0
        foreach layer $layers {
            set layer_name [$layer getName]
            if {$horizontal($layer_name) != ($side in {west east})} continue
            for {set x [expr {max(0, $sx1)}]} {$x <= $sx2} {incr x} {
                for {set y [expr {max(0, $sy1)}]} {$y <= $sy2} {incr y} {
                    set nets [expr {[info exists crossing_at($name,$layer_name,$x,$y)] ? $crossing_at($name,$layer_name,$x,$y) : 0}]
                    set capacity [expr {round([$grid getCapacity $layer $x $y])}]
                    set usage [expr {round([$grid getUsage $layer $x $y])}]
                    incr free [expr {$capacity - max(0, $usage - $nets)}]
                    incr total $nets
                }
            }
        }
        append free_row [format " %8d" $free]
        append used_row [format " %8d" $total]
        append share_row [format " %8s" [percent $total $free]]
    }
    puts ""
    puts [format "%-28s %8s %8s %8s %8s" {tracks across each side} west east south north]
    foreach class $class_order {
        set row [format "%-28s" $class]
        foreach side {west east south north} {
            append row [format " %8d" [expr {[info exists crossing($name,$side,$class)] ? $crossing($name,$side,$class) : 0}]]
        }
        puts $row
    }
    puts $used_row
    puts $free_row
    puts $share_row

    # Show usage by rows of gcells, top first
    puts ""
    puts [layer_header {y um, % of free tracks}]
    for {set y2 $wy2} {$y2 >= $wy1} {incr y2 -$step} {
        set y1 [expr {max($wy1, $y2 - $step + 1)}]
        set row [format "%-28s" [format "%.1f to %.1f" [expr {[lindex $grid_y $y1] / double($dbu)}] \
            [expr {([lindex $grid_y $y2] + [lindex $grid_y 1] - [lindex $grid_y 0]) / double($dbu)}]]]
        foreach layer $layers {
            lassign [sum_block $name [$layer getName] $wx1 $y1 $wx2 $y2] free total
            append row [format " %6s" [percent $total $free]]
        }
        puts $row
    }

    # Show usage by columns of gcells, west first
    puts ""
    puts [layer_header {x um, % of free tracks}]
    for {set x1 $wx1} {$x1 <= $wx2} {incr x1 $step} {
        set x2 [expr {min($wx2, $x1 + $step - 1)}]
        set row [format "%-28s" [format "%.1f to %.1f" [expr {[lindex $grid_x $x1] / double($dbu)}] \
            [expr {([lindex $grid_x $x2] + [lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]]]
        foreach layer $layers {
            lassign [sum_block $name [$layer getName] $x1 $wy1 $x2 $wy2] free total
            append row [format " %6s" [percent $total $free]]
        }
        puts $row
    }

    # Show the pin bands
    foreach found $edges_found {
        lassign $found band_window inst side pins band
        if {$band_window ne $name} continue
        lassign $band bx1 by1 bx2 by2
        puts ""
        puts [format "grt_usage: %s %s edge, %d signal pins in the window, band x %.2f to %.2f um, y %.2f to %.2f um" [$inst getName] $side $pins \
            [expr {[lindex $grid_x $bx1] / double($dbu)}] [expr {([lindex $grid_x $bx2] + [lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] \
            [expr {[lindex $grid_y $by1] / double($dbu)}] [expr {([lindex $grid_y $by2] + [lindex $grid_y 1] - [lindex $grid_y 0]) / double($dbu)}]]
        puts [layer_header {band}]
        set free_row [format "%-28s" "free tracks"]
        set pin_row [format "%-28s" "used by this macro's nets"]
        set other_row [format "%-28s" "used by other nets"]
        set share_row [format "%-28s" "used, % of free"]
        foreach layer $layers {
            set layer_name [$layer getName]
            lassign [sum_block $name $layer_name $bx1 $by1 $bx2 $by2] free total
            set own [expr {[info exists band_used($name,[$inst getName],pin,$layer_name)] ? $band_used($name,[$inst getName],pin,$layer_name) : 0}]
            set other [expr {[info exists band_used($name,[$inst getName],other,$layer_name)] ? $band_used($name,[$inst getName],other,$layer_name) : 0}]
            append free_row [format " %6d" $free]
            append pin_row [format " %6d" $own]
            append other_row [format " %6d" $other]
            append share_row [format " %6s" [percent $total $free]]
        }
        puts $free_row
        puts $pin_row
        puts $other_row
        puts $share_row
    }
}
if {$mismatch_total > 0} {
    error "grt_usage: the guides use more tracks than the router booked in $mismatch_total gcells, so the guides and the gcell grid come from different routes"
}
puts ""
puts "grt_usage: done"
