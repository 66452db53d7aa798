# Global-route snapshot under another layer RC

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set folder $::env(RC_OUT_DIR)
file mkdir $folder

proc csv_name {name} {
    if {[regexp {[,"]} $name]} { return "\"[string map {\" \"\"} $name]\"" }
    return $name
}

# Route the run's placement again
# Parasitics cannot be estimated from a guide file, so the global route is
# repeated with the flow's settings on the database that global route wrote.
source [file join $::env(PROJECT_ROOT) flow fastroute.tcl]

# Find the pins' access points in both sessions
# Global route puts each pin in the gcell of its access points. Those stored in
# the database need not match the ones the routing session found, so a session
# that reads the routes without finding them again puts some pins outside the
# read routes and stops with GRT-0263 (run r18).
set start [clock seconds]
pin_access
puts "rc_reestimate: pin access took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
if {[info exists ::env(RC_SEGMENTS)] && $::env(RC_SEGMENTS) ne ""} {
    if {![file readable $::env(RC_SEGMENTS)]} { error "rc_reestimate: $::env(RC_SEGMENTS) cannot be read" }
    read_global_route_segments $::env(RC_SEGMENTS)
    puts "rc_reestimate: routes read from $::env(RC_SEGMENTS)"
} else {
    global_route -congestion_report_file $folder/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    write_global_route_segments $folder/routes.segments
    puts "rc_reestimate: global route took [expr {[clock seconds] - $start}] s"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routing_layers [lmap layer [[$block getTech] getLayers] { if {[$layer getRoutingLevel] > 0} { set layer } else continue }]

# Write the per-layer lengths of each global route
set file [open $folder/grt_layers.csv w]
puts $file "net,layer_lengths_um"
set routed 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} continue
    # The lengths come as one value for each layer of the technology, in its order.
    set values [grt::route_layer_lengths $db_net]
    set total 0
    set lengths {}
    foreach layer $routing_layers {
        set length [lindex $values [$layer getNumber]]
        if {$length == 0} continue
        lappend lengths [format %s:%.3f [$layer getName] [expr {$length / double($dbu)}]]
        set total [expr {$total + $length}]
    }
    if {$total == 0} continue
    incr routed
    puts $file "[csv_name [get_full_name $net]],[join $lengths { }]"
}
close $file
puts "rc_reestimate: $routed routed nets"

# Write a snapshot under the given layer RC
# The flow's own snapshot script estimates the parasitics and writes the nets
# and endpoint slacks, so that the checks can read the result as they read a
# run's snapshot.
source $::env(RC_LAYER_RC)
puts "rc_reestimate: layer RC from $::env(RC_LAYER_RC)"
set ::env(SNAPSHOT_DIR) $folder
source [file join $::env(PROJECT_ROOT) scripts grt_snapshot.tcl]
