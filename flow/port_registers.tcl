# Port registers by their edge

# Every input is captured, and every output launched, by a register next to
# its pin. Left alone, the placer pulls these registers towards the macro
# pins, so each edge gets a band that holds its port registers.
set band_width 12.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the registers behind each port
# The search passes buffers and inverters, and on inputs two other gates too,
# such as the hold and select muxes of a capture register.
proc port_registers {bterm} {
    set found {}
    set gates [expr {[$bterm getIoType] eq "INPUT" ? 2 : 0}]
    set nets [list [list [$bterm getNet] $gates]]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net gates
            if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
            lappend seen $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(SDFH|DFF)} $master]} {
                    if {$pin in {D QN}} { lappend found $inst }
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
    return $found
}

# Make a band for each edge and fill it
foreach edge {west east} {
    if {$edge eq "west"} {
        set x1 [$core xMin]
        set x2 [expr {[$core xMin] + round($band_width * $dbu)}]
    } else {
        set x1 [expr {[$core xMax] - round($band_width * $dbu)}]
        set x2 [$core xMax]
    }
    set region [odb::dbRegion_create $block ${edge}_ports]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 [$core yMin] $x2 [$core yMax]
    set group [odb::dbGroup_create $region ${edge}_ports]
    set members {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || [string match scan_* $name]} continue
        set side [expr {[regexp {^(op_|wb_|mr_)} $name] ? "east" : "west"}]
        if {$side ne $edge} continue
        foreach inst [port_registers $bterm] {
            if {[$inst getGroup] eq "NULL" && [lsearch -exact $members $inst] < 0} {
                $group addInst $inst
                lappend members $inst
            }
        }
    }
    puts "port_registers: [llength $members] registers in the $edge band, [format %.1f $band_width] um wide"
}
