# Macro clock pins on the tree, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets under a clock net
# A leaf net is driven by a tree buffer and clocks at least one register.
proc clock_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
                    incr registers
                }
            }
            if {$registers} { lappend leaves $net }
        }
        set nets $next
    }
    return $leaves
}

# Hang each macro on the nearest leaf buffer of its own clock
dict for {name net_name} $::macro_clock_nets {
    set inst [$block findInst $name]
    set clock [$inst findITerm clk]
    lassign [$clock getAvgXY] found x y
    set best ""
    foreach leaf [clock_leaves [$block findNet $net_name]] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
        }
    }
    if {$best eq ""} {
        error "cts_post: no leaf of $net_name for $name"
    }
    $clock connect [lindex $best 1]
    puts [format "cts_post: %s on %s, %.1f um away" $name [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# Read the constraints again
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair with this stage's margins
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_CTS)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_CTS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
