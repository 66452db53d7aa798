# Small gated trees by distance

# The tree builder clusters a clock net's sinks by distance only from 200 sinks
# up. Below that it builds an H-tree whose leaves take sinks by count, so the
# intake queue entries' leaf wires ran over 100 um and their clock pins saw
# 270 ps of slew. Under every clock gate with fewer flip-flops than that, the
# builder's buffers are replaced here by leaves of nearby flip-flops, with the
# same number of buffer levels on every branch, and the gate's delay to its
# flip-flops is kept at the builder's mean, for which the tree above the gate
# was balanced. The first buffer stands beside the gate, whose x1 drive would
# be slowed by a long wire, and takes over the builder's rule for the gate's
# first net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set small_gate_sinks 200
set leaf_size 16
set leaf_span 50
set branch_size 4
set branch_span 150
set stage_delay 16
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc is_register {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Buffers, nets and flip-flops below a gate's output
# The builder's load cells (clkload*, inverters with a free output) count as
# buffers and go with the tree.
proc gated_tree {net} {
    set buffers {}
    set nets {}
    set sinks {}
    set others 0
    set pending [list $net]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set output NULL
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
                }
                if {$output eq "NULL" && ![is_register $inst]} {
                    lappend buffers $inst
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend nets $output
                    lappend next $output
                } elseif {[is_register $inst]} {
                    lappend sinks $iterm
                } else {
                    incr others
                }
            }
        }
        set pending $next
    }
    return [list $buffers $nets $sinks $others]
}

# Split points {x y object} in halves at the median until each part is small
proc split_points {points size span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && $width + $height <= $span} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_points [lrange $sorted $half end] $size $span]]
}

# Drive a group of input pins from a new buffer at their centre
proc drive_group {master name points} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach point $points { [lindex $point 2] connect $net }
    $buffer setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return [list $x $y [$buffer findITerm A]]
}

proc place_beside {buffer gate} {
    set box [$gate getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
}

proc gate_delay {gate sinks} {
    set start [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set delays [lmap iterm $sinks { expr {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise] - $start} }]
    set delays [lsort -real $delays]
    return [list [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [lindex $delays 0] [lindex $delays end]]
}

# Find the small gated trees
# Clocks are propagated here for the delays. The constraints are read again below.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set small_gates {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    lassign [gated_tree $output] buffers nets sinks others
    if {$others || ![llength $sinks] || [llength $sinks] >= $small_gate_sinks} continue
    lappend small_gates [list [$inst getName] $inst $output $buffers $nets $sinks [gate_delay $inst $sinks]]
}
puts "cts_gated_leaves: [llength $small_gates] clock gates under $small_gate_sinks flip-flops"

# Rebuild each tree
set rebuilt {}
set index 0
foreach entry [lsort -dictionary -index 0 $small_gates] {
    lassign $entry name gate output buffers nets sinks before
    set rule NULL
    foreach net $nets {
        if {[$net getNonDefaultRule] ne "NULL"} { set rule [$net getNonDefaultRule] }
    }
    foreach iterm $sinks { $iterm disconnect }
    foreach buffer $buffers { odb::dbInst_destroy $buffer }
    foreach net $nets { odb::dbNet_destroy $net }

    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
    set groups [split_points $points $leaf_size $leaf_span]
    set leaves [llength $groups]
    set count 0
    set points [lmap group $groups { drive_group $leaf_master gated_${index}_leaf_[incr count] $group }]
    set level 0
    while {[llength $points] > 1} {
        incr level
        set count 0
        set groups [expr {[llength $points] > $branch_size ? [split_points $points $branch_size $branch_span] : [list $points]}]
        set points [lmap group $groups { drive_group $branch_master gated_${index}_${level}_[incr count] $group }]
    }
    set top [[lindex $points 0 2] getInst]
    place_beside $top $gate
    [[$top findITerm Y] getNet] setNonDefaultRule $rule
    [lindex $points 0 2] connect $output
    puts [format "cts_gated_leaves: %s %d flip-flops, %d leaves, %d buffer levels, %d cells of the builder removed" \
        $name [llength $sinks] $leaves [expr {$level + 1}] [llength $buffers]]
    lappend rebuilt [list $name $gate $output $index $sinks $before]
    incr index
}

# Match the builder's delay from each gate to its flip-flops
# The tree above the gates was balanced for the builder's delay, and the new
# leaves are shorter. Where a gate's flip-flops now come more than half a
# buffer early, one more buffer goes in ahead of its tree.
estimate_parasitics -placement
set added 0
foreach entry $rebuilt {
    lassign $entry name gate output index sinks before
    if {[lindex $before 0] - [lindex [gate_delay $gate $sinks] 0] <= $stage_delay / 2} continue
    set root [lindex [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set buffer [odb::dbInst_create $block $branch_master clkbuf_gated_${index}_delay]
    set net [odb::dbNet_create $block clknet_gated_${index}_delay]
    $net setSigType CLOCK
    $root disconnect
    $root connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $output
    place_beside $buffer $gate
    incr added
}
puts "cts_gated_leaves: $added gates given one more buffer"

estimate_parasitics -placement
foreach entry $rebuilt {
    lassign $entry name gate output index sinks before
    lassign $before before_mean before_low before_high
    lassign [gate_delay $gate $sinks] after_mean after_low after_high
    puts [format "cts_gated_leaves: %s delay to flip-flops %.1f ps (%.1f to %.1f), builder's %.1f ps (%.1f to %.1f)" \
        $name $after_mean $after_low $after_high $before_mean $before_low $before_high]
}
