# Clock arrival balancing

# After the builder, the east region's branch of the register tree clocked
# its flip-flops up to 90 ps after those of channel AB, and the writeback and
# message-return entries spread theirs over 100 to 150 ps (run r15b,
# placement estimate at SS). Rebuilding those entries' trees by distance, as
# flow/cts_gated_leaves.tcl does for the small ones, narrowed them only to 56
# to 93 ps and made them 30 to 55 ps later than the rest. Every path between early and late flip-flops
# needed hold buffers. Each leaf of the tree is measured here, and a leaf that
# comes early against the late end of the tree gets buffers ahead of it.
# Nothing is taken out of the late branches, so insertion delay grows only
# where it was short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set target_percentile 0.9
# Five rounds, since each round raises a group by one stage. After three the
# earliest flip-flops still sat 61 ps short of the target, and two more rounds
# took them from 456.1 to 497.9 ps with 16 more buffers and 87 fewer hold
# buffers (probe p22 against run r19, placement estimate at SS).
set max_rounds 5
# One BUFx8 driving the next stage a few um away, at SS
set stage 30.0

proc is_register {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Find the groups
# A group is the flip-flops of one leaf: a buffer, or a clock gate, that drives
# only flip-flops. It is entered at that cell's clock input. Leaves under
# clock gates count too, since a gate's own tree can spread its flip-flops.
proc balance_groups {root} {
    set groups {}
    set pending [list $root]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^ICG} $master]} {
                    set output [[$inst findITerm GCLK] getNet]
                } elseif {[regexp {^BUF} $master]} {
                    set output [[$inst findITerm Y] getNet]
                } else {
                    continue
                }
                if {$output eq "NULL"} continue
                set direct {}
                set cells 0
                foreach load [$output getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[is_register [$load getInst]]} {
                        lappend direct $load
                    } elseif {[regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
                        incr cells
                    }
                }
                # A cell that drives flip-flops and more tree below them is not
                # raised, since that would delay the tree below as well.
                if {[llength $direct] && !$cells} {
                    lappend groups [list $iterm $direct]
                } elseif {$cells} {
                    lappend next $output
                }
            }
        }
        set pending $next
    }
    return $groups
}

# Put one buffer ahead of a group's entry pin, beside its cell
proc delay_entry {iterm master name} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set parent [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$name]
    set net [odb::dbNet_create $block clknet_balance_$name]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $parent
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    return [list $iterm $buffer $net $parent]
}

# Take such a buffer out again
proc undo_entry {insertion} {
    lassign $insertion iterm buffer net parent
    $iterm disconnect
    $iterm connect $parent
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Split mixed drivers
# A tree buffer that drives both flip-flops and more of the tree cannot be
# raised, and its flip-flops were the earliest of all (run r16p). Where they
# are early, they are moved behind a buffer of their own, which the rounds
# below can raise.
proc split_mixed {root master latest stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    set pending [list $root]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            set registers {}
            set cells 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set name [[$inst getMaster] getName]
                if {[is_register $inst]} {
                    lappend registers $load
                } elseif {[regexp {^ICG} $name]} {
                    incr cells
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[regexp {^BUF} $name]} {
                    incr cells
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            if {!$cells || ![llength $registers] || $net eq $root} continue
            set times [lmap load $registers { arrival $load }]
            if {[tcl::mathfunc::max {*}$times] + 2 * $stage > $latest} continue
            set x 0.0
            set y 0.0
            foreach load $registers {
                lassign [$load getAvgXY] found load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            }
            set buffer [odb::dbInst_create $block $master clkbuf_balance_split_$split]
            set leaf [odb::dbNet_create $block clknet_balance_split_$split]
            $leaf setSigType CLOCK
            foreach load $registers {
                $load disconnect
                $load connect $leaf
            }
            [$buffer findITerm Y] connect $leaf
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {round($x / [llength $registers])}] [expr {round($y / [llength $registers])}]
            $buffer setPlacementStatus PLACED
            incr split
        }
        set pending [lmap net $next { expr {$net eq "NULL" ? [continue] : $net} }]
    }
    return $split
}

# Measure and raise the early groups
# The target is the 90th percentile of the flip-flops' arrivals before any
# change, and it stays fixed. A group with a long leaf wire can have its mean
# early and its last flip-flop late, so a group is raised only while its
# latest flip-flop stays one stage short of the tree's latest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root [[$block findBTerm clk] getNet]
set latest [tcl::mathfunc::max {*}[lmap group [balance_groups $root] { tcl::mathfunc::max {*}[lmap iterm [lindex $group 1] { arrival $iterm }] }]]
puts "cts_balance: [split_mixed $root $balance_master $latest $stage] mixed drivers split"
estimate_parasitics -placement
set groups [lmap group [balance_groups $root] { expr {[llength [lindex $group 1]] ? $group : [continue]} }]
set arrivals [lsort -real [lmap iterm [concat {*}[lmap group $groups { lindex $group 1 }]] { arrival $iterm }]]
set target [lindex $arrivals [expr {int($target_percentile * ([llength $arrivals] - 1))}]]
set ceiling [lindex $arrivals end]
puts [format "cts_balance: %d groups, flip-flops %.1f to %.1f ps, target %.1f ps" \
    [llength $groups] [lindex $arrivals 0] $ceiling $target]
set added 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    set insertions {}
    foreach group $groups {
        lassign $group entry sinks
        set times [lmap iterm $sinks { arrival $iterm }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$target - $mean < 0.6 * $stage || [tcl::mathfunc::max {*}$times] + $stage > $ceiling} continue
        lappend insertions [list [delay_entry $entry $balance_master ${round}_[llength $insertions]] $sinks]
    }
    if {![llength $insertions]} break
    estimate_parasitics -placement

    # Take back a buffer that made its group the latest
    # Behind a slow input slew one buffer adds up to twice the usual stage.
    set undone 0
    foreach insertion $insertions {
        lassign $insertion cells sinks
        if {[tcl::mathfunc::max {*}[lmap iterm $sinks { arrival $iterm }]] > $ceiling} {
            undo_entry $cells
            incr undone
        }
    }
    if {$undone} { estimate_parasitics -placement }
    incr added [expr {[llength $insertions] - $undone}]
    set arrivals [lsort -real [lmap iterm [concat {*}[lmap group $groups { lindex $group 1 }]] { arrival $iterm }]]
    puts [format "cts_balance: round %d, %d groups raised and %d taken back, flip-flops now %.1f to %.1f ps" \
        $round [llength $insertions] $undone [lindex $arrivals 0] [lindex $arrivals end]]
}
puts "cts_balance: $added buffers added"

# Raise the early macros
# Each macro hangs on the register tree through a buffer of its own
# (flow/cts_post.tcl), on the net above its nearest leaf buffer, and those
# nets are not all at one depth: in run r21 thread 2's even bank hung a level
# higher than the rest and came 38.6 ps before the next macro, and the
# macros' skew was 119.1 ps at SS against the bound of 100 ps (record r22).
# Each macro's own buffer is raised here as a flip-flop group is above, but
# against the macros' own median and latest arrival, so that the flip-flops'
# target and ceiling stay as they were: probe p27 let the macros count with
# the flip-flops, and the gather window rose by some 80 ps.
set macro_groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm clk]
    set net [$clock getNet]
    if {$net eq "NULL"} { error "cts_balance: [$inst getName] has no clock net" }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || $loads != 1} {
        error "cts_balance: the clock of [$inst getName] has no buffer of its own"
    }
    lappend macro_groups [list [$driver findITerm A] $clock]
}
set macro_raised 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    set times [lsort -real [lmap group $macro_groups { arrival [lindex $group 1] }]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set macro_ceiling [lindex $times end]
    set insertions {}
    foreach group $macro_groups {
        lassign $group entry clock
        set time [arrival $clock]
        if {$median - $time < 0.6 * $stage || $time + $stage > $macro_ceiling} continue
        lappend insertions [list [delay_entry $entry $balance_master macro_${round}_[llength $insertions]] $clock]
    }
    if {![llength $insertions]} break
    estimate_parasitics -placement
    foreach insertion $insertions {
        lassign $insertion cells clock
        if {[arrival $clock] > $macro_ceiling} { undo_entry $cells } else { incr macro_raised }
    }
    estimate_parasitics -placement
    set times [lsort -real [lmap group $macro_groups { arrival [lindex $group 1] }]]
    puts [format "cts_balance: macro round %d, %d raised, macros now %.1f to %.1f ps" \
        $round [llength $insertions] [lindex $times 0] [lindex $times end]]
}
puts "cts_balance: $macro_raised buffers added ahead of macros"
