# Routed ECO, new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corners {slow fast}

# Inputs the stage cannot go without
foreach name {DONT_USE_CELLS FILL_CELLS RCX_RULES PROJECT_ROOT TECH_DIR REPORTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_cells: $name is not set"
    }
}
set_dont_use $::env(DONT_USE_CELLS)

# Progress with time and memory
# Each step prints its minutes and the session's resident and peak memory, so
# that a long step on the block can be told from the log.
namespace eval eco_cells {
    variable step_start [clock milliseconds]
}
proc eco_cells::memory_mb {field} {
    set handle [open /proc/self/status]
    set text [read $handle]
    close $handle
    if {![regexp "$field:\\s+(\\d+) kB" $text -> kb]} {
        error "eco_cells: no $field in /proc/self/status"
    }
    return [expr {$kb / 1024}]
}
proc eco_cells::step_done {name} {
    variable step_start
    set now [clock milliseconds]
    puts [format "eco_cells: step %s took %.2f min, memory %d MB, peak %d MB" $name \
        [expr {($now - $step_start) / 60000.0}] [memory_mb VmRSS] [memory_mb VmHWM]]
    set step_start $now
}

# Parasitics of the routed wires
# Extracted by flow/eco_extract.tcl from the routed database that flow/eco.tcl
# read; its swaps moved no wire, so the file holds for this database too. It
# is read once for each corner, as in flow/eco.tcl.
set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
set routed_odb [file join $::env(RESULTS_DIR) 5_3_fillcell.odb]
if {![file exists $spef]} {
    error "eco_cells: no extracted parasitics at $spef"
}
if {[file exists $routed_odb] && [file mtime $spef] < [file mtime $routed_odb]} {
    error "eco_cells: $spef is older than $routed_odb"
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
if {![design_is_routed]} {
    error "eco_cells: 5_4_eco.odb has unrouted nets before the ECO"
}

# Figures
# Slack in ps by corner, with the endpoints that miss hold at each corner, and
# the pins over their slew or capacitance limit at any corner.
proc slack_ps {side corner} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
proc total_ps {side corner} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
}
proc hold_misses {corner} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    return [llength $paths]
}
proc figures {corners} {
    set figures [dict create]
    foreach corner $corners {
        dict set figures setup $corner [slack_ps max $corner]
        dict set figures setup_total $corner [total_ps max $corner]
        dict set figures hold $corner [slack_ps min $corner]
        dict set figures hold_total $corner [total_ps min $corner]
        dict set figures hold_misses $corner [hold_misses $corner]
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures cap [sta::max_capacitance_violation_count]
    return $figures
}
proc report_figures {label figures corners} {
    foreach corner $corners {
        puts [format "eco_cells: %s, %s setup slack %.1f ps, total %.1f ps" $label $corner \
            [dict get $figures setup $corner] [dict get $figures setup_total $corner]]
        puts [format "eco_cells: %s, %s hold slack %.1f ps, total %.1f ps, %d endpoints missing" \
            $label $corner [dict get $figures hold $corner] [dict get $figures hold_total $corner] \
            [dict get $figures hold_misses $corner]]
    }
    puts [format "eco_cells: %s, %d pins over their slew limit, %d over their capacitance limit" \
        $label [dict get $figures slew] [dict get $figures cap]]
}

# Count the SLVT cells
# The new cells must not take the SLVT share over the cap of the technology
# set-up, unless it was over before.
source [file join $::env(TECH_DIR) vt.tcl]
proc slvt_count {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $cells $slvt]
}

set before [figures $corners]
report_figures before $before $corners
set antennas_before [check_antennas]

# Count the markers that detailed route left
# The stage must not add to them. The sign-off command judges the ones left.
set route_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $route_report]} {
    error "eco_cells: no detailed-route report at $route_report"
}
set handle [open $route_report]
set markers_before 0
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} { incr markers_before }
}
close $handle
puts "eco_cells: $markers_before markers left by detailed route before the ECO"
eco_cells::step_done measure

# Take out the fill
# Repair and legalisation need the free sites, and the fill is put back after
# the route. The cells then standing are the ones that each later step
# compares against.
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
lassign [slvt_count] cells_before slvt_before
puts [format "eco_cells: %d cells after the fill was taken out, %d SLVT" $cells_before $slvt_before]

# Follow the changes for the router
# The global router is told of every change from here on: each net that repair
# splits, each pin that a new size or legalisation moves. Only those nets lose
# their wires and get new guides, and the detailed router routes only them. A
# net changed before this point would keep its old wire, which no longer
# reaches its pins (DRT-0206), or get no guide and stay unrouted.
source [file join $::env(PROJECT_ROOT) flow fastroute.tcl]
global_route -start_incremental

# Repair slew and capacitance
# Nets that repair changes get wire estimates from their Steiner trees, and all
# others keep the extracted parasitics. Under a global-route source the
# resizer would build each net's tree on the global router's routes, which for
# a routed database are its guides read back: they do not reach every pin, so
# the tree fails (RSZ-0074, "found route to 1 pins, expected 3" on the flow's
# example design) or the session stops. repair_timing sets the source to the detailed
# routes of a routed database, under which repair_design builds those trees
# too, so repair_design runs first. The limits are kept with 10% to spare, for
# the estimates come out short of the routed wires.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
set slew_cells [expr {[llength [$block getInsts]] - [dict size $old_cells]}]
puts "eco_cells: $slew_cells cells added for slew and capacitance"
eco_cells::step_done repair_design

# Repair hold at both corners
# Hold buffers go in only where setup keeps 5 ps of slack at each corner, and
# hold is repaired to 5 ps, for the same reason. The delay cells are freed for
# this repair alone, as at the clock tree stage.
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
repair_timing -hold -setup_margin 5 -hold_margin 5 -verbose
set_dont_use $delay_cells
puts "eco_cells: [expr {[llength [$block getInsts]] - [dict size $old_cells] - $slew_cells}] cells added for hold"
eco_cells::step_done repair_timing

# Tell the new and the resized cells
set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend kept $inst
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $old_cells]}]
puts [format "eco_cells: %d cells added, %d cells new or resized" $added [llength $changed]]

# Legalise with limited displacement
# First only the new and resized cells move, into the free sites that the fill
# left, so that no other net changes. Where that fails, standing cells within
# reach of a new one may move too, then any standing cell off the clock, and
# last the cells on the clock as well. Cells on paths with less than 10 ps of
# setup slack move only in the last two rounds, and cells on the clock only in
# the last, since a clock net routed again shifts the latency of every flop on
# it. No cell moves more than 20 um across or 5 um up or down.
# A round that fails prints DPL-0036 as an error before the next round starts.
proc lock_cells {cells} {
    foreach inst $cells { $inst setPlacementStatus LOCKED }
}
proc unlock_cells {cells} {
    foreach inst $cells { $inst setPlacementStatus PLACED }
}
proc cells_within {cells anchors reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set size [expr {int($reach * $dbu)}]
    set bins [dict create]
    foreach inst $anchors {
        lassign [$inst getLocation] x y
        dict set bins [expr {$x / $size}],[expr {$y / $size}] 1
    }
    set near {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set bin_x [expr {$x / $size}]
        set bin_y [expr {$y / $size}]
        set found 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]]} { set found 1 }
            }
        }
        if {$found} { lappend near $inst }
    }
    return $near
}

# Tell the cells that stay put
# The paths are taken per endpoint and their cells named before any later
# timing update.
set critical [dict create]
foreach corner $corners {
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max [sta::time_sta_ui 10e-12] \
        -group_path_count 1000000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            dict set critical [get_full_name [$pin instance]] 1
        }
    }
}
set clocked [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] { dict set clocked [[$iterm getInst] getName] 1 }
}
set movable {}
set slack_kept {}
foreach inst $kept {
    set name [$inst getName]
    if {[dict exists $clocked $name]} continue
    if {[dict exists $critical $name]} {
        lappend slack_kept $inst
    } else {
        lappend movable $inst
    }
}
puts [format "eco_cells: %d standing cells, %d on the clock, %d with less than 10 ps of setup slack" \
    [llength $kept] [expr {[llength $kept] - [llength $movable] - [llength $slack_kept]}] [llength $slack_kept]]
set legal 0
foreach reach {0 5 10 all clock} {
    if {$reach eq "clock"} {
        set free $kept
    } elseif {$reach eq "all"} {
        set free [concat $movable $slack_kept]
    } elseif {$reach == 0} {
        set free {}
    } else {
        set free [cells_within $movable $changed $reach]
    }
    lock_cells $kept
    unlock_cells $free
    set failed [catch {detailed_placement -max_displacement {20 5}} message]
    unlock_cells $kept
    if {!$failed} {
        set legal 1
        puts [format "eco_cells: legalised with %s, %d standing cells free to move" \
            [dict get {0 "no standing cell free" 5 "a reach of 5 um" 10 "a reach of 10 um" all "every standing cell off the clock free" clock "every standing cell free"} $reach] [llength $free]]
        break
    }
    puts "eco_cells: legalisation with a reach of $reach failed: $message"
}
if {!$legal} {
    error "eco_cells: the new cells could not be legalised within 20 um"
}
check_placement -verbose
set moved {}
foreach inst $kept {
    if {[$inst getLocation] ne [lindex [dict get $old_cells [$inst getName]] 1]} { lappend moved $inst }
}
puts "eco_cells: [llength $moved] standing cells moved"
lassign [slvt_count] cells_after slvt_after
set slvt_cap [expr {$slvt_cap_pct / 100.0 * $cells_after}]
puts [format "eco_cells: %d of %d cells SLVT (%.1f%%), cap %.0f%%" $slvt_after $cells_after \
    [expr {100.0 * $slvt_after / $cells_after}] $slvt_cap_pct]
if {$slvt_after > $slvt_cap && $slvt_after > $slvt_before} {
    error "eco_cells: the repair took the SLVT share over the cap"
}
eco_cells::step_done legalise

# Route the changed nets again
# Incremental global route takes the wires off the nets that changed and gives
# them guides. It goes on through congestion, as the flow's global route does,
# and the detailed router judges what is left.
global_route -end_incremental -allow_congestion
# The nets to route again are listed in the reports, with the clock nets among
# them counted.
set rerouted {}
set rerouted_clock 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend rerouted [$net getName]
    if {[$net getSigType] eq "CLOCK"} { incr rerouted_clock }
}
set handle [open [file join $::env(REPORTS_DIR) 5_4_eco_cells_rerouted.txt] w]
puts $handle [join $rerouted \n]
close $handle
puts [format "eco_cells: %d nets to route again of %d, %d of them on the clock" \
    [llength $rerouted] [llength [$block getNets]] $rerouted_clock]
eco_cells::step_done global_route

# Freeze the standing wires
# From its fourth pass on the router may rip up and move any ROUTED wire
# beside a marker, clock nets among them, but never a FIXED one. Every wire
# that the ECO left standing is therefore made FIXED for the route and ROUTED
# again after it. Wires within ECO_CELLS_ROUTED_REACH (0.5 um unless set) of
# a new, resized or moved cell stay ROUTED, so that the router can clear
# markers beside those cells.
source [file join $::env(PROJECT_ROOT) flow eco_wires.tcl]

# Find the wires near the changed cells
set routed_reach 0.5
if {[info exists ::env(ECO_CELLS_ROUTED_REACH)]} {
    set routed_reach $::env(ECO_CELLS_ROUTED_REACH)
}
if {![string is double -strict $routed_reach] || $routed_reach < 0} {
    error "eco_cells: ECO_CELLS_ROUTED_REACH must be a distance in um, not $routed_reach"
}
set dbu [$block getDbUnitsPerMicron]
set bloat [expr {round($routed_reach * $dbu)}]
set bin_size [expr {5 * $dbu}]
set grown {}
foreach inst [concat $changed $moved] {
    set box [$inst getBBox]
    lappend grown [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
        [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
}

# Sort the standing wires
lassign [sort_wires [box_bins $grown $bin_size] $bin_size] near fixed
set handle [open [file join $::env(REPORTS_DIR) 5_4_eco_cells_near.txt] w]
puts $handle [join $near \n]
close $handle
puts [format "eco_cells: %d wires fixed, %d left routed within %g um of %d changed cells" \
    [llength $fixed] [llength $near] $routed_reach [expr {[llength $changed] + [llength $moved]}]]
if {[llength $fixed]} {
    set_wire_status $fixed FIXED 5_4_eco_cells_fixed
}
eco_cells::step_done freeze_wires

# Detailed route
# The router keeps every net that has its wire and routes the nets without
# one. The FIXED wires stay as they are through every pass, and the ROUTED
# ones near the changed cells may be moved to clear markers from the fourth
# pass on. The flow's own settings apply.
set_propagated_clock [all_clocks]
set route_args [route_args]
# Route again where a pin lost its access
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, once a new cell stands beside it (run e18, ten minutes in). The
# wire of each such net is taken off, so that the router routes it again
# from its guides, and the route starts over, at most three times. The
# pins are read from the stage's log, since the error carries no name.
set log_file [file join $::env(LOG_DIR) 5_4_eco_cells.log]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_cells_drc.rpt] \
        -verbose 1 {*}$route_args} message]} break
    if {![string match *DRT-1231* $message] || $attempt == 3 || ![file exists $log_file]} {
        error "eco_cells: detailed route stopped: $message"
    }
    set handle [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set cleared 0
    foreach {match pin_name} $pins {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
        if {$iterm eq "NULL"} { set iterm [$block findITerm $pin_name] }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_cells: DRT-1231 names $pin_name, which has no net in the database"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    if {!$cleared} {
        error "eco_cells: detailed route stopped with DRT-1231 and no wire was left to take off"
    }
    puts "eco_cells: detailed route stopped with DRT-1231, $cleared wires taken off, attempt [expr {$attempt + 1}]"
}
set markers [drt::detailed_route_num_drvs]

# Set the fixed wires back to ROUTED
# Later stages must see an ordinary routed database. A wire taken off for
# DRT-1231 was routed again by the router and is ROUTED already.
release_wires $fixed 5_4_eco_cells_routed
set not_routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[wire_statuses [$net getWire]] ne "ROUTED"} { incr not_routed }
}
if {$not_routed} {
    error "eco_cells: $not_routed wires are not ROUTED after detailed route"
}
puts "eco_cells: [llength $still_fixed] wires set back to ROUTED, no other status left"
set routed [design_is_routed -verbose]
puts "eco_cells: $markers markers after detailed route, design routed: $routed"

# Check the whole layout again
# The router counts the markers of its last pass. The full checker looks at the
# whole die and finds a few more on the flow's own routed database too (four
# on the flow's example design), so its count is reported beside the router's
# and not judged here.
set drc_report [file join $::env(REPORTS_DIR) 5_4_eco_cells_check_drc.rpt]
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
    error "eco_cells: the full checker wrote no report at $drc_report"
}
set handle [open $drc_report]
set checked 0
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} { incr checked }
}
close $handle
puts "eco_cells: $checked violations by the full checker, see $drc_report"
eco_cells::step_done detailed_route

# Put the fill back
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set antennas_after [check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_eco_cells_antennas.log]]
puts "eco_cells: $antennas_after antenna violations, $antennas_before before"

# Write the database before it is judged
# Extraction below drops the router's patches from the database in memory, so
# the database is written first, under a name that the final stage does not
# read until every check has passed.
set unchecked [file join $::env(RESULTS_DIR) 5_4_eco_cells.unchecked.odb]
write_db $unchecked
eco_cells::step_done fill

# Extract the routed wires and time them again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_after [file join $::env(RESULTS_DIR) 5_4_eco_cells.spef]
write_spef $spef_after
foreach corner $corners {
    read_spef -corner $corner $spef_after
}
set after [figures $corners]
report_figures before $before $corners
report_figures after $after $corners
eco_cells::step_done extract

# Judge
# Each failure is named before the stage stops. At each corner setup may lose
# up to 1 ps of its worst slack and 1 ps and 1% of its total for the rerouted
# wires; hold may not lose at all, nor miss at more endpoints. A slew or
# capacitance miss more than before fails too.
set failures {}
if {$markers > $markers_before} {
    lappend failures "detailed route markers went from $markers_before to $markers"
}
if {!$routed} {
    lappend failures "nets left unrouted"
}
if {$antennas_after > $antennas_before} {
    lappend failures "antenna violations went from $antennas_before to $antennas_after"
}
foreach corner $corners {
    set setup_before [dict get $before setup $corner]
    set setup_after [dict get $after setup $corner]
    if {$setup_after < min($setup_before, 0.0) - 1.0} {
        lappend failures [format "%s setup slack went from %.1f to %.1f ps" $corner $setup_before $setup_after]
    }
    set total_before [dict get $before setup_total $corner]
    set total_after [dict get $after setup_total $corner]
    if {$total_after < $total_before - 1.0 - 0.01 * abs($total_before)} {
        lappend failures [format "%s total setup slack went from %.1f to %.1f ps" $corner $total_before $total_after]
    }
    set hold_before [dict get $before hold $corner]
    set hold_after [dict get $after hold $corner]
    if {$hold_after < min($hold_before, 0.0)} {
        lappend failures [format "%s hold slack went from %.1f to %.1f ps" $corner $hold_before $hold_after]
    }
    if {[dict get $after hold_misses $corner] > [dict get $before hold_misses $corner]} {
        lappend failures "$corner hold misses went from [dict get $before hold_misses $corner] to [dict get $after hold_misses $corner]"
    }
}
foreach {key label} {slew slew cap capacitance} {
    if {[dict get $after $key] > [dict get $before $key]} {
        lappend failures "pins over their $label limit went from [dict get $before $key] to [dict get $after $key]"
    }
}
if {[llength $failures]} {
    foreach failure $failures { puts "eco_cells: FAILED: $failure" }
    error "eco_cells: [llength $failures] checks failed, the database stays at $unchecked"
}
file rename -force $unchecked [file join $::env(RESULTS_DIR) 5_4_eco_cells.odb]
puts "eco_cells: $added cells added, all checks passed, 5_4_eco_cells.odb written"
