# Floorplan and scan check

# Holds a placed database and the flow settings to the floorplan and scan
# targets. Every failed item, and every item that cannot be read, counts as a
# failure, and the script then exits with status 1.
set failures 0
set tolerance 0.001

proc report {ok item detail} {
    if {!$ok} { incr ::failures }
    puts [format "check: %-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

proc section {item body} {
    if {[catch {uplevel 1 $body} message]} {
        report 0 $item "cannot be read: $message"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Read the inputs
foreach name {CHECK_ODB PIN_ORDER_FILE TECH_VT_FILE FLOW_CONFIG SIGNOFF_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check: FAIL $name is not set or not readable"
        exit 1
    }
}
puts "check: database $::env(CHECK_ODB)"
puts "check: pin order $::env(PIN_ORDER_FILE)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $::env(TECH_VT_FILE)

# Read the flow settings, with the stage files that the main file includes
set settings [dict create]
set files [list $::env(FLOW_CONFIG)]
while {[llength $files]} {
    set path [lindex $files 0]
    set files [lrange $files 1 end]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
        if {[regexp {^include\s+\$\(FLOW_DIR\)/(\S+)\s*$} $line -> name]} { lappend files [file join [file dirname $::env(FLOW_CONFIG)] $name] }
    }
    close $file
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

# Collect macros and cells
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
section outline {
    set aspect [expr {$core_height / $core_width}]
    set target [dict get $settings OUTLINE_ASPECT]
    report [expr {abs($aspect - $target) <= 0.02 * $target}] "outline aspect" \
        [format "core %.2f x %.2f um, height/width %.3f, target %s with the long edge east" $core_width $core_height $aspect $target]
    set die_width [um [expr {[$die xMax] - [$die xMin]}]]
    set die_height [um [expr {[$die yMax] - [$die yMin]}]]
    set die_aspect [expr {$die_height / $die_width}]
    report [expr {abs($die_aspect - $target) <= 0.001 * $target}] "die aspect" \
        [format "die %.2f x %.2f um, height/width %.4f, target %s" $die_width $die_height $die_aspect $target]
    set utilization [expr {[dict get $settings OUTLINE_UTILIZATION] / 100.0}]
    set planned [dict get $settings OUTLINE_CELL_AREA]
    set expected [expr {($planned + $macro_area) / $utilization}]
    set area [expr {$core_width * $core_height}]
    report [expr {abs($area - $expected) <= 0.03 * $expected}] "outline area" \
        [format "%.0f um2 against %.0f um2 from %s um2 of cells and %.0f um2 of macros at %s%%" \
            $area $expected $planned $macro_area [dict get $settings OUTLINE_UTILIZATION]]
    set measured [expr {100.0 * ($cell_area + $macro_area) / $area}]
    report [expr {$measured <= [dict get $settings OUTLINE_UTILIZATION] + 5.0}] "utilisation" \
        [format "%.1f%% placed (cells %.0f um2), target %s%%, limit %s%%" $measured $cell_area \
            [dict get $settings OUTLINE_UTILIZATION] [expr {[dict get $settings OUTLINE_UTILIZATION] + 5}]]
}

# Macro columns
# Columns from the floorplan: x from the core's west edge in um, orientation.
set columns {A {26 MY} B {89 R0} C {125 MY}}
section macros {
    set banks [dict create]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
            report 0 "macro [$inst getName]" "unexpected master [[$inst getMaster] getName]"
            continue
        }
        if {![regexp {g_thread\W*(\d+)\W.*u_bank_(even|odd)} [$inst getName] -> thread parity]} {
            report 0 "macro name" "cannot tell thread and parity of [$inst getName]"
            continue
        }
        dict set banks $thread,$parity $inst
    }
    report [expr {[dict size $banks] == 14 && [llength $macros] == 14}] "macro count" \
        "[llength $macros] macros, [dict size $banks] distinct banks of threads 0 to 6"

    set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set halo_target [dict get $settings MACRO_ROWS_HALO_X]
    dict for {key inst} $banks {
        lassign [split $key ,] thread parity
        set column [expr {$thread >= 5 ? "C" : ($parity eq "even" ? "A" : "B")}]
        lassign [dict get $columns $column] x_target orient_target
        set box [$inst getBBox]
        set x [expr {[um [$box xMin]] - $core_x}]
        set y [expr {[um [$box yMin]] - $core_y}]
        set orient [$inst getOrient]
        set on_grid [expr {abs($x / $site - round($x / $site)) < $tolerance && abs($y / $row - round($y / $row)) < $tolerance}]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        set halo [$inst getHalo]
        set halo_ok [expr {$halo ne "NULL"}]
        if {$halo_ok} {
            foreach edge [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
                if {[um $edge] < $halo_target - $tolerance} { set halo_ok 0 }
            }
        }
        report [expr {$orient eq $orient_target && abs($x - $x_target) <= 3.0 && $on_grid && $inside && $fixed && $halo_ok}] \
            "macro t$thread $parity" \
            [format "column %s, %s at x %.3f y %.3f (target %s x %s), grid %s, inside %s, fixed %s, halo %s" \
                $column $orient $x $y $orient_target $x_target $on_grid $inside $fixed $halo_ok]
    }

    # Overlaps
    set overlaps 0
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr overlaps }
        }
    }
    report [expr {$overlaps == 0}] "macro overlaps" "$overlaps pairs"

    # Pin edges against the M3 tracks
    # Where the last M3 track outside a bank's pin edge has room for an M3
    # wire but not for the M2 end of a VIA23, detailed route must find it
    # blocked on M3 (flow/drt_pre.tcl). Before detailed route the edges are
    # only listed.
    set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
    set m2 [$tech findLayer M2]
    set m3 [$tech findLayer M3]
    set m3_tracks [[$block findTrackGrid $m3] getGridX]
    set track_origin [lindex $m3_tracks 0]
    set track_step [expr {[lindex $m3_tracks 1] - $track_origin}]
    set via_reach ""
    foreach box [[$tech findVia VIA23] getBoxes] {
        if {[$box getTechLayer] eq $m2} { set via_reach [$box xMax] }
    }
    set half_width [expr {[$m3 getWidth] / 2}]
    set wire_room [expr {$half_width + [$m3 getSpacing]}]
    set via_room [expr {$via_reach + [$m2 getSpacing]}]
    set m3_blocks {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m3} { lappend m3_blocks $box }
    }
    set crowded 0
    set open {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getOrient] eq "MY"} {
            set gap [expr {($track_origin - [$box xMax]) % $track_step}]
            set x1 [$box xMax]
            set x2 [expr {[$box xMax] + $gap + $half_width}]
        } else {
            set gap [expr {([$box xMin] - $track_origin) % $track_step}]
            set x1 [expr {[$box xMin] - $gap - $half_width}]
            set x2 [$box xMin]
        }
        if {$gap < $wire_room || $gap >= $via_room} continue
        incr crowded
        set covered 0
        foreach area $m3_blocks {
            if {[$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend open [format "%s (%.0f nm)" [$macro getName] [expr {1000.0 * [um $gap]}]] }
    }
    set range [format "an M3 track %.0f to %.0f nm outside" [expr {1000.0 * [um $wire_room]}] [expr {1000.0 * [um $via_room]}]]
    if {$routed} {
        report [expr {[llength $macros] == 14 && [llength $open] == 0}] "pin edge tracks" \
            [format "%d of %d pin edges with %s, %d of them not blocked on M3%s" $crowded [llength $macros] $range \
                [llength $open] [expr {[llength $open] ? ": [join $open {, }]" : ""}]]
    } else {
        report [expr {[llength $macros] == 14}] "pin edge tracks" \
            [format "%d of %d pin edges with %s, to be blocked on M3 at detailed route (not checked before it)" \
                $crowded [llength $macros] $range]
    }

    # Column C gap at mid height
    set heights [lsort -real [lmap key {5,even 5,odd 6,even 6,odd} { um [[[dict get $banks $key] getBBox] yMin] }]]
    set macro_height [um [[[dict get $banks 5,even] getMaster] getHeight]]
    set gap [expr {[lindex $heights 2] - [lindex $heights 1] - $macro_height}]
    set middle [expr {([lindex $heights 2] + [lindex $heights 1] + $macro_height) / 2 - $core_y}]
    report [expr {$gap >= 80.0 && abs($middle - $core_height / 2) <= 10.0}] "column C gap" \
        [format "%.1f um between the pairs, centred at %.1f of %.1f um" $gap $middle $core_height]
}

# Keep-outs
section keep-outs {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        foreach macro $macros {
            set box [$macro getBBox]
            set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
            if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] && [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
                incr intruders
                if {$intruders <= 5} { puts "check:      [$inst getName] inside the halo of [$macro getName]" }
            }
        }
    }
    report [expr {$intruders == 0}] "macro halos" "$intruders cells inside a macro or its halo"
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { incr soft }
    }
    report [expr {$soft >= 1}] "channel mouths" "$soft soft placement blockages"

    # Check the pin edges in channel AB
    # Each bank of threads 0 to 4 has its pins on the edge that faces the
    # channel, and a hard blockage 2 um wide beyond the halo keeps cells off it.
    set keepout 2.0
    set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
    }
    set edges 0
    set kept 0
    foreach macro $macros {
        if {![regexp {g_thread\W*(\d+)\W} [$macro getName] -> thread] || $thread >= 5} continue
        incr edges
        set box [$macro getBBox]
        if {[$macro getOrient] eq "MY"} {
            set x1 [expr {[$box xMax] + $halo}]
            set x2 [expr {$x1 + round($keepout * $dbu)}]
        } else {
            set x2 [expr {[$box xMin] - $halo}]
            set x1 [expr {$x2 - round($keepout * $dbu)}]
        }
        foreach area $hard {
            if {[$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
                incr kept
                break
            }
        }
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        foreach area $hard {
            if {[$cell xMin] < [$area xMax] && [$area xMin] < [$cell xMax] && [$cell yMin] < [$area yMax] && [$area yMin] < [$cell yMax]} {
                incr inside
                if {$inside <= 5} { puts "check:      [$inst getName] inside the pin-edge blockage at [um [$area xMin]] [um [$area yMin]]" }
                break
            }
        }
    }
    report [expr {$edges == 10 && $kept == 10 && $inside == 0}] "pin edges" \
        "$kept of $edges pin edges in channel AB kept $keepout um clear, $inside cells inside"
}

# Pins
section pins {
    set order [dict create west {} east {}]
    set layers [dict create]
    set file [open $::env(PIN_ORDER_FILE)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line edge layer pin
        dict lappend order $edge $pin
        dict set layers $pin $layer
    }
    close $file
    set placed [dict create west {} east {}]
    set misplaced 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || ![dict exists $layers $name]} {
            incr misplaced
            puts "check:      $name has [llength $bpins] pins or is missing from the pin order"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } else {
            set edge none
        }
        set expected [expr {[regexp {^(op_|wb_|mr_)} $name] ? "east" : "west"}]
        set die_height [um [expr {[$die yMax] - [$die yMin]}]]
        set band_ok [expr {$edge ne "west" || ($y >= $die_height / 3 - $tolerance && $y <= 2 * $die_height / 3 + $tolerance)}]
        if {$edge ne $expected || $layer ne [dict get $layers $name] || !$band_ok} {
            incr misplaced
            if {$misplaced <= 5} { puts "check:      $name on $edge $layer at y $y, expected $expected [dict get $layers $name]" }
        }
        if {$edge in {west east}} { dict lappend placed $edge [list $name $y] }
    }
    report [expr {$misplaced == 0}] "pin sides and layers" "$misplaced pins off their edge, band or layer"

    # Check that every input but the clock drives one buffer
    set inputs 0
    set unread 0
    set unbuffered 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] == 0} {
            incr unread
            continue
        }
        incr inputs
        set master [expr {[llength $loads] == 1 ? [[[[lindex $loads 0] getInst] getMaster] getName] : ""}]
        if {![regexp {^(BUF|HB)} $master]} {
            incr unbuffered
            if {$unbuffered <= 5} { puts "check:      [$bterm getName] drives [llength $loads] pins, first on [expr {$master eq "" ? "several cells or none" : $master}]" }
        }
    }
    report [expr {$inputs > 0 && $unbuffered == 0}] "input buffers" "$unbuffered of $inputs inputs without a buffer of their own, $unread reserved inputs read by nothing"
    foreach edge {west east} {
        set actual [lmap entry [lsort -real -index 1 [dict get $placed $edge]] {lindex $entry 0}]
        set listed [dict get $order $edge]
        set first -1
        for {set index 0} {$index < max([llength $actual], [llength $listed])} {incr index} {
            if {[lindex $actual $index] ne [lindex $listed $index]} { set first $index; break }
        }
        set detail "[llength $actual] pins against [llength $listed] listed"
        if {$first >= 0} {
            append detail ", first difference at position $first: [lindex $actual $first] placed where [lindex $listed $first] is listed"
        }
        report [expr {$first < 0}] "$edge pin order" $detail
    }
}

# Reserved port bits
# The sign-off configuration lists the port bits that the block leaves unread
# or holds constant, each with its reason. They have no port register.
set reserved {}
set file [open $::env(SIGNOFF_CONFIG)]
set allow ""
while {[gets $file line] >= 0} {
    if {[regexp {^\[\[?(\w+)} $line -> table]} { set allow "" }
    if {[regexp {^what\s*=\s*"(unread_input|constant_output)"} $line]} { set allow 1 }
    if {$allow ne "" && [regexp {^names\s*=\s*\[(.*)\]} $line -> names]} {
        foreach name [regexp -all -inline {"[^"]+"} $names] { lappend reserved [string trim $name {"}] }
    }
}
close $file

# Port registers
# The registers behind each port, found through buffers and inverters and on
# inputs through two other gates, stand within 15 um of their edge of the core.
section "port registers" {
    set far 0
    set total 0
    set unused 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || [string match scan_* $name]} continue
        set gates [expr {[$bterm getIoType] eq "INPUT" ? 2 : 0}]
        set nets [list [list [$bterm getNet] $gates]]
        set seen {}
        set registers 0
        while {[llength $nets]} {
            set next {}
            foreach entry $nets {
                lassign $entry net gates
                if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
                lappend seen $net
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(SDFH|DFF)} $master]} {
                        if {[[$iterm getMTerm] getName] ni {D QN}} continue
                        incr registers
                        set box [$inst getBBox]
                        set distance [expr {[regexp {^(op_|wb_|mr_)} $name] ? [um [expr {[$core xMax] - [$box xMax]}]] : [um [expr {[$box xMin] - [$core xMin]}]]}]
                        if {$distance > 15.0} {
                            incr far
                            if {$far <= 5} { puts [format "check:      %s for %s stands %.1f um from its edge" [$inst getName] $name $distance] }
                        }
                        continue
                    }
                    if {[$inst isBlock]} continue
                    set passes [regexp {^(BUF|INV|HB)} $master]
                    if {!$passes && ($gates == 0 || ![$iterm isInputSignal])} continue
                    set left [expr {$passes ? $gates : $gates - 1}]
                    foreach other [$inst getITerms] {
                        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq $net} continue
                        if {!$passes && ![$other isOutputSignal]} continue
                        lappend next [list [$other getNet] $left]
                    }
                }
            }
            set nets $next
        }
        if {$registers == 0 && $name in $reserved} {
            incr unused
            continue
        }
        if {$registers == 0} {
            incr far
            if {$far <= 40} { puts "check:      $name reaches no register" }
        }
        incr total $registers
    }
    report [expr {$total > 0 && $far == 0}] "port registers" "$far misplaced or missing, $total port registers found, $unused reserved bits without one"
}

# Write control
# The write scheduler's registers and the buffers' entry flags and fields,
# without their 256-bit data registers and clock gates, stand in column C's
# gap between the halos of its two pairs of banks, within the 3 um that
# legalisation can move them.
section "write control" {
    set east_banks [lmap inst $macros { expr {[regexp {g_thread\W*(\d+)\W} [$inst getName] -> thread] && $thread >= 5 ? $inst : [continue]} }]
    if {[llength $east_banks] != 4} { error "found [llength $east_banks] banks of threads 5 and 6" }
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set halo [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
    set slack [expr {round(3.0 * $dbu)}]
    set x1 [tcl::mathfunc::min {*}[lmap inst $east_banks { [$inst getBBox] xMin }]]
    set x2 [tcl::mathfunc::max {*}[lmap inst $east_banks { [$inst getBBox] xMax }]]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $east_banks { expr {[[$inst getBBox] yMax] < $middle ? [[$inst getBBox] yMax] : [$core yMin]} }]] + $halo}]
    set y2 [expr {[tcl::mathfunc::min {*}[lmap inst $east_banks { expr {[[$inst getBBox] yMin] > $middle ? [[$inst getBBox] yMin] : [$core yMax]} }]] - $halo}]
    set total 0
    set astray 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {![regexp {^(u_scheduler|u_wb_buffer|u_mr_buffer)\.} $name] || ![$master isSequential]} continue
        if {[regexp {data\\?\[} $name] || [regexp {^ICG} [$master getName]]} continue
        incr total
        set box [$inst getBBox]
        if {[$box xMin] < $x1 - $slack || [$box xMax] > $x2 + $slack || [$box yMin] < $y1 - $slack || [$box yMax] > $y2 + $slack} {
            incr astray
            if {$astray <= 5} { puts [format "check:      %s stands at x %.1f y %.1f um" $name [um [$box xMin]] [um [$box yMin]]] }
        }
    }
    report [expr {$total > 0 && $astray == 0}] "write control" \
        [format "%d of %d registers outside column C's gap (x %.1f to %.1f, y %.1f to %.1f um)" $astray $total [um $x1] [um $x2] [um $y1] [um $y2]]
}

# Column C access
# Every gate on a signal pin of a column C bank that takes no read data of a
# bank outside column C, other than registers, clock gates and the clock
# pin's driver, stands east of that bank's pin edge and level with the bank,
# within the 3 um that legalisation can move it. The search passes buffers
# and inverters, as flow/access_region.tcl does, so repair buffers on the
# way are not counted.
proc access_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $seen $net] >= 0} continue
            lappend seen $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                    foreach other [$cell getITerms] {
                        if {[$other isOutputSignal]} { lappend next [$other getNet] }
                    }
                } else {
                    lappend found $cell
                }
            }
        }
        set nets $next
    }
    return $found
}
proc access_sources {cell} {
    set found {}
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
            set driver "NULL"
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "NULL"} break
            if {[[$driver getMaster] isBlock]} {
                lappend found $driver
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            set net "NULL"
            foreach other [$driver getITerms] {
                if {[$other isInputSignal] && [$other getSigType] eq "SIGNAL"} { set net [$other getNet] }
            }
        }
    }
    return [lsort -unique $found]
}
section "column C access" {
    set east_banks [lmap inst $macros { expr {[regexp {g_thread\W*(\d+)\W} [$inst getName] -> thread] && $thread >= 5 ? $inst : [continue]} }]
    if {[llength $east_banks] != 4} { error "found [llength $east_banks] banks of threads 5 and 6" }
    set slack [expr {round(3.0 * $dbu)}]
    set total 0
    set shared 0
    set astray 0
    foreach bank $east_banks {
        if {[$bank getOrient] ne "MY"} { error "[$bank getName] is not in MY" }
        set box [$bank getBBox]
        set seen [dict create]
        foreach iterm [$bank getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} {
                set cells [access_loads $net]
            } else {
                set cells [lmap other [$net getITerms] { $other getInst }]
            }
            foreach cell $cells {
                set master [$cell getMaster]
                if {[$master isBlock] || [$master isSequential] || [regexp {^ICG} [$master getName]]} continue
                if {[dict exists $seen $cell]} continue
                dict set seen $cell 1
                set outside [lmap source [access_sources $cell] { expr {[lsearch -exact $east_banks $source] < 0 ? $source : [continue]} }]
                if {[llength $outside] > 0} {
                    incr shared
                    continue
                }
                incr total
                set place [$cell getBBox]
                if {[$place xMin] < [$box xMax] - $slack || [$place yMin] < [$box yMin] - $slack || [$place yMax] > [$box yMax] + $slack} {
                    incr astray
                    if {$astray <= 5} { puts [format "check:      %s stands at x %.1f y %.1f um, %s" [$cell getName] [um [$place xMin]] [um [$place yMin]] [$bank getName]] }
                }
            }
        }
    }
    report [expr {$total > 0 && $astray == 0}] "column C access" \
        [format "%d of %d gates on column C's bank pins west of their pin edge or beyond their bank's height, %d gates with other banks' data not held" $astray $total $shared]
}

# Scan chains
# Chains are traced from scan_in[i] through SI pins, past any buffers or
# inverters that repair has added, to scan_out[i].
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set out [[$inst getFirstOutput] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set nets $next
    }
    return $found
}
section scan {
    set scan_flops [dict create]
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            dict set scan_flops [$inst getName] 0
        } elseif {[regexp {^(DFF|ASYNC)} $master]} {
            lappend plain [$inst getName]
        }
    }
    set stray [lsearch -all -inline -not -regexp $plain {reset_sync}]
    report [expr {[llength $stray] == 0}] "scan swap" \
        "[dict size $scan_flops] scan flops, [llength $plain] plain flops ([llength $stray] outside reset_sync)"

    set lengths {}
    set broken 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [$bterm getNet]
        set length 0
        set end ""
        while {$net ne "NULL"} {
            set flops [lsearch -all -inline -index 0 [reached $net] flop]
            set ports [lsearch -all -inline -index 0 [reached $net] port]
            if {[lsearch -exact $ports [list port "scan_out\[$chain\]"]] >= 0} { set end ok }
            if {[llength $flops] != 1} {
                if {[llength $flops] > 1} { set end "forks into [llength $flops] SI pins" }
                break
            }
            set inst [lindex $flops 0 1]
            if {[dict get $scan_flops [$inst getName]]} { set end "loops at [$inst getName]"; break }
            dict set scan_flops [$inst getName] 1
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {$end ne "ok"} {
            incr broken
            puts "check:      chain $chain stops after $length flops: [expr {$end eq "" ? "does not reach scan_out\[$chain\]" : $end}]"
        }
        lappend lengths $length
    }
    set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
    report [expr {$broken == 0 && $unchained == 0}] "scan chains" \
        "8 chains of [join $lengths {, }] flops, $broken broken, $unchained scan flops on no chain"
    report [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain balance" \
        "longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"

    set scan_en [[$block findBTerm scan_en] getNet]
    set enabled 0
    set nets [list $scan_en]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} { incr enabled }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst getFirstOutput] getNet] }
            }
        }
        set nets $next
    }
    report [expr {$enabled == [dict size $scan_flops]}] "scan enable" "$enabled of [dict size $scan_flops] SE pins on scan_en"
}

# Routing layers
section layers {
    set top [dict get $settings MAX_ROUTING_LAYER]
    report [expr {$top eq "M7" && [dict get $settings MIN_ROUTING_LAYER] eq "M2"}] "signal layers" \
        "flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to $top"
    set top_level [[$tech findLayer M7] getRoutingLevel]
    set high_signal 0
    set low_supply 0
    set supply_pins {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set level [[$box getTechLayer] getRoutingLevel]
                if {!$supply && $level > $top_level} { incr high_signal }
            }
        }
        set wire [$net getWire]
        if {!$supply && $wire ne "NULL"} {
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set layer [[$decoder getTechVia] getTopLayer]
                } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                    set layer [[$decoder getVia] getTopLayer]
                } else {
                    set layer [$decoder getLayer]
                }
                if {[$layer getRoutingLevel] > $top_level} { incr high_signal }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$supply} {
                        lappend supply_pins $layer
                    } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                        incr high_signal
                    }
                }
            }
        }
    }
    report [expr {$high_signal == 0}] "signals up to M7" "$high_signal signal shapes or pins above M7"
    set supply_layers [lsort -unique $supply_pins]
    report [expr {$supply_layers eq "M9"}] "supply pins" "block supply pins on [join $supply_layers {, }]"
    foreach name {VDD VSS} {
        set xs {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend xs [um [$box xMin]] }
            }
        }
        set xs [lsort -real -unique $xs]
        set pitch 0.0
        for {set index 1} {$index < [llength $xs]} {incr index} {
            set pitch [expr {max($pitch, [lindex $xs $index] - [lindex $xs [expr {$index - 1}]])}]
        }
        set edge_gap [expr {max([lindex $xs 0] - [um [$die xMin]], [um [$die xMax]] - [lindex $xs end])}]
        report [expr {[llength $xs] >= 2 && $pitch <= 40.0 + $tolerance && $edge_gap <= 40.0}] "$name M9 pitch" \
            [format "%d straps, widest pitch %.2f um, %.2f um from the edge" [llength $xs] $pitch $edge_gap]
    }
    foreach layer {M8 M9} {
        set signal 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { incr signal }
                }
            }
        }
        report [expr {$signal == 0}] "$layer supply only" "$signal signal shapes"
    }
}

# Vt mix
section vt {
    set total 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        incr total
        if {[regexp {_SL$} [$master getName]]} { incr slvt }
    }
    set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
    report [expr {$total > 0 && $share <= $slvt_cap_pct}] "SLVT share" \
        [format "%d of %d cells, %.1f%% against %s%%" $slvt $total $share $slvt_cap_pct]
}

if {$failures} {
    puts "check: FAILED, $failures items"
    exit 1
}
puts "check: PASSED"
