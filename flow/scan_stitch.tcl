# Scan chain stitching

# Eight chains run from scan_in[i] to scan_out[i], both on the west edge. The
# flops are split into eight bands of equal count by height. In each band the
# flops are taken clock net by clock net, from west to east by the nets' mean
# position, and each net's flops are snaked through columns of 10 um. SDFH
# has only QN, so every stage inverts, and scan test must allow for it.
#
# Flops of one clock gate share branches of the tree, while neighbours under
# different gates can be clocked 100 ps apart. Chains that crossed gates at
# every step needed 11,306 hold buffers after the tree; taken net by net they
# needed 7,122 (record r12).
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
        # Name the buffer without brackets
        # With the port's bracketed name, power analysis matched the buffer's
        # extracted parasitics to no instance (STA-1648) and stopped.
        set name "scan_out_buffer_[string map {\[ _ \] {}} [$bterm getName]]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set box [lindex [$bterm getBPins] 0]
        set box [$box getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}

# Put a buffer between a scan input port and its chain
# The placer buffers only the inputs that have loads, and the scan inputs get
# theirs here. Without one the port drives the first flop's wire directly, and
# the port's slew and hold then depend on where that flop lands.
proc buffer_input {block bterm} {
    set port_net [$bterm getNet]
    set name [string map {\[ _ \] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
    set net [odb::dbNet_create $block "${name}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set core [$block getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Split into bands and stitch
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]

    # Group the band's flops by clock net
    set groups [dict create]
    foreach flop $band {
        set clock_net [[[lindex $flop 0] findITerm CLK] getNet]
        dict lappend groups [$clock_net getName] $flop
    }
    set keyed {}
    dict for {name members} $groups {
        set sum 0.0
        foreach flop $members { set sum [expr {$sum + [lindex $flop 1]}] }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend order {*}[snake [lindex $entry 1] $column_width 0]
    }

    set source [buffer_input $block [$block findBTerm "scan_in\[$chain\]"]]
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
global_connect
puts "scan_stitch: $chains chains of [join $lengths {, }] flops, each from a port buffer"
