# Scan chain stitching

# Eight chains run from scan_in[i] to scan_out[i], both on the west edge. The
# flops are split into eight bands of equal count by height. In each band the
# chain goes east through the upper half and comes back west through the lower
# half, snaking through columns of 10 um. SDFH has only QN, so every stage
# inverts, and scan test must allow for it.
set chains 8
set column_width 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
if {[llength $flops] < 2 * $chains} {
    error "scan_stitch: only [llength $flops] scan flops"
}

# Order one half band by snaking through columns
proc snake {flops column_width westward} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int(floor([lindex $flop 1] / $column_width))}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [expr {$westward ? "-decreasing" : "-increasing"}] [dict keys $columns]] {
        set sorted [lsort -real -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] [dict get $columns $column]]
        lappend order {*}$sorted
        set upward [expr {!$upward}]
    }
    return $order
}

# Make a buffer that drives an output port from a chain
proc drive_port {block bterm net} {
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        # port buffer from the placer: feed it from the chain
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
    } else {
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} { $iterm disconnect }
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_[$bterm getName]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set box [lindex [$bterm getBPins] 0]
        set box [$box getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}

# Split into bands and stitch
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set order [concat [snake [lrange $band $middle end] $column_width 0] [snake [lrange $band 0 [expr {$middle - 1}]] $column_width 1]]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain_[$inst getName]"]
            [$inst findITerm QN] connect $source
        }
    }
    drive_port $block [$block findBTerm "scan_out\[$chain\]"] $source
    lappend lengths [llength $order]
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
    }
    if {!$used} {
        puts "scan_stitch: removing [$inst getName]"
        odb::dbInst_destroy $inst
    }
}
puts "scan_stitch: $chains chains of [join $lengths {, }] flops"
