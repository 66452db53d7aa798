# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires
# The same rules as the final report. The file is read once for each corner:
# read once for both, the fast corner's hold came out a few ps off.
proc read_routed_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}
read_routed_parasitics 5_4_eco_before

# Measure what is left
proc slack_ps {side corner} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
set before [dict create]
foreach corner {slow fast} {
    foreach side {max min} {
        dict set before $corner $side [slack_ps $side $corner]
        puts [format "eco: before, %s %s slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] [dict get $before $corner $side]]
    }
}
set worst_setup [expr {min([dict get $before slow max], [dict get $before fast max])}]
set worst_hold [expr {min([dict get $before slow min], [dict get $before fast min])}]

if {$worst_setup >= 0 && $worst_hold >= 0} {
    puts "eco: no violation left, the database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# Record every instance before the repair
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair at zero margin
# Fill cells come out first so that new and resized cells find room.
global_route -start_incremental
remove_fillers
if {$worst_hold < 0} {
    repair_timing -hold -hold_margin 0 -max_buffer_percent 2
}
if {$worst_setup < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
}

# Legalise only what changed
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the freed nets
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend arguments -or_seed $::env(OR_SEED) }
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

# Fill and connect again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Measure again
read_routed_parasitics 5_4_eco_after
foreach corner {slow fast} {
    foreach side {max min} {
        puts [format "eco: after, %s %s slack %.1f ps (was %.1f)" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
            [slack_ps $side $corner] [dict get $before $corner $side]]
    }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
