# Slew repair of the long nets, with the margin that their extraction needs
#
# Sourced by flow/grt_pre.tcl; the repair runs after the flow's own slew
# repair at global route.
# Run r22 ended with 38 pins over the slew limit at SS after route. 34 of
# them sit on 12 nets of 111 to 205 um (global route's length): 21 on one
# net of 62 loads driven by a BUFx5 (net35865, 111 um), the rest on nets of
# one to six loads driven by BUFx2, BUFx3, AO22x1 and OAI22x1 cells. The
# other 4 sit on two scan nets of 91 and 96 um from flip-flop outputs into
# the message-return buffer, under this repair's length bound. A new global
# route of run r22's database (probe p31) estimated the 38 pins at 206 to
# 438 ps, 29 of them inside the flow's 10% margin (288 ps). Run r22's layer
# RC correlation gives the reason: on nets of 90 to 200 um the extracted
# wire delay runs 9.8% above the estimate at the median and 35% above it at
# the 90th percentile, and a long net's slew at its far load grows with its
# wire delay. A margin of 10% on every net covers the median error of short
# nets. Nets over 100 um get 30% here (224 ps): every pin of the 12 long
# nets but one was estimated over it (place37118/A on net37118, estimated
# at 206 ps and signed off at 333 ps), and the margin stays under the 90th
# percentile of the wire delay's error (35%).
# A 20% margin on every net (run r19) put 197
# buffers more into the router's hot window beside channel AB; this repair
# touches only the nets over the length bound.
#
# The other nets are held with set_dont_touch during the repair, so that
# repair_design works on the long nets only, and released after it. The repair
# runs right after the flow's own slew repair (flow/grt_pre.tcl wraps the
# flow's repair_design_helper), so that the flow's legalisation, incremental
# route and timing repair follow it. Run there last (probe p32), after the
# timing repair, its 895 buffers cost 20 ps of setup (-22.3 to -41.9 ps) and
# left hold at -40.3 ps on the estimate, with no repair after them.

set ::slew_long_length_um 100.0
set ::slew_long_margin 30

proc repair_long_net_slew {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set long_nets {}
    set held_nets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} continue
        set length 0.0
        foreach {layer layer_length} [grt::route_layer_lengths $db_net] {
            set length [expr {$length + $layer_length}]
        }
        if {$length / $dbu > $::slew_long_length_um} {
            lappend long_nets $net
        } else {
            lappend held_nets $net
        }
    }
    if {[llength $long_nets] == 0 || [llength $held_nets] == 0} {
        error "grt_slew: [llength $long_nets] nets over $::slew_long_length_um um and [llength $held_nets] under it; the session holds no usable global route"
    }
    puts "grt_slew: [llength $long_nets] nets over $::slew_long_length_um um get a slew margin of $::slew_long_margin%, [llength $held_nets] are held"
    set before [sta::max_slew_violation_count]
    set cells_before [llength [get_cells *]]
    set_dont_touch $held_nets
    repair_design -slew_margin $::slew_long_margin -verbose
    unset_dont_touch $held_nets
    set added [expr {[llength [get_cells *]] - $cells_before}]
    puts "grt_slew: $added cells added on long nets; pins over the slew limit on the estimate $before before, [sta::max_slew_violation_count] after"
}

# Slew left by the timing repair
# The flow's timing repair and its legalisation come after its slew repair,
# and probe p33's stage ended with 49 pins over the limit on its estimate.
# flow/grt_post.tcl repairs them with the flow's margin while the stage's
# hold budgets still stand, repairs hold again, legalises and routes the
# changed nets, and writes the guides again.
proc repair_slew_after_timing {} {
    estimate_parasitics -global_routing
    set before [sta::max_slew_violation_count]
    set cells_before [llength [get_cells *]]
    repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
    set added [expr {[llength [get_cells *]] - $cells_before}]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_slew_cleanup.rpt]
    estimate_parasitics -global_routing
    set cells_before [llength [get_cells *]]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    set hold_added [expr {[llength [get_cells *]] - $cells_before}]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_hold_cleanup.rpt]
    estimate_parasitics -global_routing
    write_guides [file join $::env(RESULTS_DIR) route.guide]
    puts "grt_slew: after the timing repair, $before pins over the slew limit on the estimate; $added cells for slew and $hold_added for hold; [sta::max_slew_violation_count] pins over it now"
}

# What is left at the end of the stage
proc report_slew_left {} {
    estimate_parasitics -global_routing
    puts "grt_slew: at the end of the stage, [sta::max_slew_violation_count] pins over the slew limit on the estimate"
    puts "grt_slew: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
