# Column C access regions

# The plan puts the access logic of column C, each bank's write merge and
# address logic, in the east region beside the banks' pin edges. That logic
# reads the bank's read data and drives its write data and address, so in
# channel AB it draws two wires over column B for each bit. Left to global
# placement, 122 of its 1,385 gates stood west of the pin edges or beyond
# their bank's height (a trial placement of run r29's netlist without the
# region). Every gate on a signal pin of a column C bank that takes no read
# data of a bank outside column C is held to a region east of its bank's pin
# edge for global placement. The thread multiplexer's first gates, which
# synthesis makes to take data of threads 5 and 6 with data of threads 0 to
# 4, stay free: held east as well, each drew its partner's data east and sent
# its result back west to the rest of the tree, and global route overflowed
# over column B's pin edge (run r29). Registers, clock gates and the clock
# pin's driver stay free, and the search passes buffers and inverters. The
# region starts 2 um beyond the bank's halo, as the pin-edge keep-out of
# channel AB does, so that the bank's pins keep their access.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]
set keep_out [expr {round(2.0 * $dbu)}]
set row_grid 2.16
set density $::env(PLACE_DENSITY)
# Held clear of the east port band of flow/port_registers.tcl
set band_x [expr {[$core xMax] - round(12.0 * $dbu)}]

# Area of the soft blockages, which global placement counts inside each region
set blocked 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_thread\W*(\d+)\W} [$inst getName] -> thread] || $thread < 5} continue
    lappend banks $inst
}
if {[llength $banks] != 4} {
    error "access_region: found [llength $banks] banks of threads 5 and 6, expected 4"
}

# Gates reached from a net through buffers and inverters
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

# Banks whose read data reach a gate's inputs through buffers and inverters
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

set held 0
foreach bank $banks {
    if {[$bank getOrient] ne "MY"} {
        error "access_region: [$bank getName] is not in MY, so its pins do not face east"
    }
    # Gates on the bank's signal pins
    set members {}
    set shared 0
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
            if {[$cell getGroup] ne "NULL" || [lsearch -exact $members $cell] >= 0} continue
            set outside [lmap source [access_sources $cell] { expr {[lsearch -exact $banks $source] < 0 ? $source : [continue]} }]
            if {[llength $outside] > 0} {
                incr shared
                continue
            }
            lappend members $cell
        }
    }
    if {[llength $members] == 0} {
        error "access_region: no gate on the pins of [$bank getName]"
    }

    # Size the region at the placement density, as high as the bank
    set area 0.0
    foreach cell $members {
        set master [$cell getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set box [$bank getBBox]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    set width [expr {$row_grid * ceil(($area / $density + $blocked) / $height / $row_grid)}]
    set x1 [expr {[$box xMax] + $halo + $keep_out}]
    set x2 [expr {$x1 + round($width * $dbu)}]
    if {$x2 > $band_x} {
        error [format "access_region: %s needs %.1f um east of its pin edge, past the port band" [$bank getName] $width]
    }

    set name "access_[regsub -all {\W+} [$bank getName] _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 [$box yMin] $x2 [$box yMax]
    set group [odb::dbGroup_create $region $name]
    foreach cell $members { $group addInst $cell }
    incr held [llength $members]
    puts [format "access_region: %d gates of %s, %.0f um2, in x %.1f to %.1f y %.1f to %.1f um, %d gates with other banks' data free" \
        [llength $members] [$bank getName] $area [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $shared]
}
puts "access_region: $held gates held beside column C's pin edges"
