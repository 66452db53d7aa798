# Macro clock pins on the tree, then timing repair

# Small gated trees by distance
source $::env(PROJECT_ROOT)/flow/cts_gated_leaves.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets under a clock net
# A leaf net is driven by a tree buffer and clocks at least one flip-flop. Nets
# that clock only gates stand higher in the tree and are left out.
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
                set output [$inst getFirstOutput]
                if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
                    incr registers
                }
            }
            if {$registers} { lappend leaves $net }
        }
        set nets $next
    }
    return $leaves
}

# Hang each macro on the register tree
# Each macro gets a buffer of its own next to its clock pin, driven by the net
# above the nearest leaf buffer. Its clock then passes as many buffers as the
# flops near it, and no leaf carries a macro's wire.
set count 0
dict for {name net_name} $::macro_clock_nets {
    set inst [$block findInst $name]
    set root [$block findNet $net_name]
    if {$inst eq "NULL" || $root eq "NULL"} {
        error "cts_post: $name or its clock net $net_name is gone"
    }
    set clock [$inst findITerm clk]
    lassign [$clock getAvgXY] found x y
    set best ""
    foreach leaf [clock_leaves $root] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$iterm getInst]] }
        }
    }
    if {$best eq ""} {
        error "cts_post: no leaf of $net_name for $name"
    }
    set leaf_buffer [lindex $best 1]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock connect $net

    # Place it just outside the macro, level with the clock pin
    set box [$inst getBBox]
    set halo [expr {round(2.5 * $dbu)}]
    set pin_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $halo - [[$buffer getMaster] getWidth] : [$box xMax] + $halo}]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %s on clknet_macro_%d under %s, %.1f um from the nearest leaf" $name $count [$parent getName] [expr {[lindex $best 0] / double($dbu)}]]
    incr count
}

# Balance the groups of flip-flops
source $::env(PROJECT_ROOT)/flow/cts_balance.tcl

estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement

# Read the constraints again
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Drop the setup check from scan_en
# The flow leaves scan_en free so that shift paths get hold repair at the core
# clock. The pin changes only in shift mode, whose sign-off times it against
# scan_clk with a 5 ns budget (constraints/carronade_ta_shift.sdc); functional
# mode holds it at 0. A 625 ps budget at the core clock would only make repair
# size the scan-enable wires for a period that never applies to them.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Repair with this stage's margins
# With the 62 ps margin about 800 endpoints count as failing, and repairing
# them all took over ten iterations a minute for hours while the worst path
# (write claim to issue) stayed put. Setup repair here takes the worst fifth,
# and global route repairs again at its own margin. Scan hops between leaves
# need a hold buffer each, more than the stock cap of 20% of the instances
# allows.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS) -repair_tns 20 -max_buffer_percent 40 -verbose

# Free the delay cells for hold repair alone
# The kit's weak-cell rule also bars the HB delay cells. One HB cell gives the
# delay of several buffers in less area, so hold repair needs fewer cells in
# the channels. Other repair keeps the rule.
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_CTS) -max_buffer_percent 40 -verbose
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
