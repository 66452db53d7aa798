# Routed ECO, nets with router markers

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input [file join $::env(RESULTS_DIR) 5_3_fillcell.odb]
set output [file join $::env(RESULTS_DIR) 5_4_eco_route.odb]
source [file join $::env(PROJECT_ROOT) flow eco_wires.tcl]

# Read the markers that detailed route left
# Each marker names the nets whose shapes meet in it. A bank named as a
# source has only its obstruction there, so only the nets are taken.
set route_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $route_report]} {
    error "eco_route: no detailed-route report at $route_report"
}
set handle [open $route_report]
set text [read $handle]
close $handle
set markers_before 0
set names [dict create]
set boxes {}
foreach line [split $text \n] {
    if {[string match "violation type:*" $line]} {
        incr markers_before
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set names $name 1
            } elseif {![regexp {^(inst|obs|pin|bterm|iterm):} $source]} {
                error "eco_route: source '$source' of a marker not understood"
            }
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
}
if {[llength $boxes] != $markers_before} {
    error "eco_route: $markers_before markers but [llength $boxes] boxes in $route_report"
}
puts "eco_route: $markers_before markers left by detailed route, [dict size $names] nets named in them"
if {$markers_before == 0} {
    puts "eco_route: nothing to route again"
    file copy -force $input $output
    exit
}

# Take the wires off the named nets
# The incremental global route gives guides only to nets whose connections
# change, so one pin of each net is taken off and put back.
source [file join $::env(PROJECT_ROOT) flow fastroute.tcl]
global_route -start_incremental
set nets {}
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name of a marker is not in the block"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "eco_route: marker on supply net $name, which this stage does not route"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend nets $net
}
global_route -end_incremental -allow_congestion
puts "eco_route: wires taken off [llength $nets] nets, which have new guides"

# Freeze the wires away from the markers
# From its fourth pass on the router may rip up and move any ROUTED wire
# beside a marker, but never a FIXED one. Wires within ECO_ROUTE_REACH (1 um
# unless set) of a marker stay ROUTED, so that the router can move them to
# make room, and every other wire is FIXED for the route and ROUTED again
# after it.
set reach_um 1.0
if {[info exists ::env(ECO_ROUTE_REACH)]} {
    set reach_um $::env(ECO_ROUTE_REACH)
}
if {![string is double -strict $reach_um] || $reach_um < 0} {
    error "eco_route: ECO_ROUTE_REACH must be a distance in um, not $reach_um"
}
set reach [expr {round($reach_um * $dbu)}]
set bin_size [expr {5 * $dbu}]
set grown {}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend grown [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
        [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
}
lassign [sort_wires [box_bins $grown $bin_size] $bin_size] near fixed
puts [format "eco_route: %d wires fixed, %d left routed within %g um of a marker" \
    [llength $fixed] [llength $near] $reach_um]
set_wire_status $fixed FIXED 5_4_eco_route_fixed

# Drop the guides of the fixed nets
# The router takes every net that has guides through track assignment and
# its first pass, and the database keeps those of the whole global route.
foreach name $fixed {
    [$block findNet $name] clearGuides
}

# Route the named nets again
set_propagated_clock [all_clocks]
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_route_drc.rpt] -verbose 1 {*}[route_args]
set markers_after [drt::detailed_route_num_drvs]
puts "eco_route: $markers_after markers after the route, $markers_before before"

# Keep the better database
# A route that leaves as many markers as before, or more, is dropped, and the
# stage passes the routed database on as it was.
if {$markers_after >= $markers_before} {
    puts "eco_route: the route did not reduce the markers, the routed database is passed on unchanged"
    file copy -force $input $output
    exit
}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        error "eco_route: net [$net getName] has no wire after the route"
    }
}

# Set the fixed wires back to ROUTED
release_wires $fixed 5_4_eco_route_routed
if {![design_is_routed]} {
    error "eco_route: unrouted nets after the route"
}
orfs_write_db $output
