# Global-route snapshot

set scene slow
set min_length 20.0

# Check the session
if {![info exists ::env(SNAPSHOT_DIR)] || $::env(SNAPSHOT_DIR) eq ""} {
    error "grt_snapshot: SNAPSHOT_DIR is not set"
}
if {![grt::have_routes]} {
    error "grt_snapshot: the session holds no global route"
}
if {[sta::find_scene $scene] eq "NULL"} {
    error "grt_snapshot: no corner named $scene in this session"
}
# The columns are written in ps and fF, so the libraries must use those units.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    error "grt_snapshot: the session's units are not ps and fF"
}
set folder $::env(SNAPSHOT_DIR)
file mkdir $folder
puts "grt_snapshot: writing to $folder"

proc csv_name {name} {
    if {[regexp {[,"]} $name]} { return "\"[string map {\" \"\"} $name]\"" }
    return $name
}

# Estimate parasitics from the routes
estimate_parasitics -global_routing
sta::find_delays

# Write the nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set file [open $folder/nets.csv.new w]
puts $file "net,type,length_um,sinks,cap_fF,wire_cap_fF,wire_delay_ps,worst_sink"
set written 0
set short 0
set unrouted 0
set undriven 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type in {POWER GROUND} || [$db_net isSpecial]} continue
    set length 0.0
    foreach {layer layer_length} [grt::route_layer_lengths $db_net] {
        set length [expr {$length + $layer_length}]
    }
    set length [expr {$length / $dbu}]
    if {$length == 0.0} { incr unrouted; continue }
    if {$length <= $min_length} { incr short; continue }

    # Take the slowest wire arc from any driver
    set delay -1.0
    set sink ""
    set sinks 0
    foreach driver [sta::net_driver_pins $net] {
        foreach vertex [$driver vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ne "wire"} continue
                incr sinks
                foreach arc [$edge timing_arcs] {
                    set arc_delay [$edge arc_delay $arc $scene max]
                    if {$arc_delay > $delay} {
                        set delay $arc_delay
                        set sink [get_full_name [$edge to_pin]]
                    }
                }
            }
            $edges finish
        }
    }
    if {$delay < 0} { incr undriven; continue }

    puts $file [format "%s,%s,%.3f,%d,%.4f,%.4f,%.4f,%s" [csv_name [get_full_name $net]] [string tolower $type] $length $sinks \
        [sta::capacitance_sta_ui [$net capacitance $scene max]] [sta::capacitance_sta_ui [$net wire_capacitance $scene max]] \
        [sta::time_sta_ui $delay] [csv_name $sink]]
    incr written
}
close $file
file rename -force $folder/nets.csv.new $folder/nets.csv
puts "grt_snapshot: nets.csv has $written nets over $min_length um, the slowest sink of each at corner $scene"
puts "grt_snapshot: left out $short nets of $min_length um or less, $unrouted with no global route, $undriven with no driver or sink"
puts "grt_snapshot: nets took [expr {[clock seconds] - $start}] s"

# Write the endpoint slacks
# One path group can hold an endpoint twice (rise and fall), and a pin can sit
# in several groups, so the least slack of each pin is kept. The slack is also
# written in its parts, so that the stage margin check can tell a clock change
# from a data path change: slack = capture + check - launch - data, where check
# holds the setup time, the uncertainty and the CRPR.
set start [clock seconds]
set worst [dict create]
foreach path_end [find_timing_paths -corner $scene -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $worst $pin] && $slack >= [lindex [dict get $worst $pin] 0]} continue
    set first [[$path_end path] start_path]
    dict set worst $pin [list $slack [$first pin] [sta::time_sta_ui [$first arrival]] \
        [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end data_required_time]] \
        [sta::time_sta_ui [$path_end target_clk_delay]]]
}

# Find the launch clock arrival
# The path objects are read in full above, because any timing query made
# while they are held leaves them invalid. A port or a startpoint without a
# clock-to-output arc keeps its first arrival as its launch time.
proc launch_time {pin first_arrival} {
    if {[$pin is_top_level_port]} { return [list $first_arrival 0] }
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "Reg Clk to Q"} continue
            set clock [sta::vertex_worst_arrival_path_rf [lindex [[$edge from_pin] vertices] 0] rise max]
            if {$clock eq "NULL" || $clock eq ""} continue
            $edges finish
            return [list [sta::time_sta_ui [$clock arrival]] 0]
        }
        $edges finish
    }
    return [list $first_arrival 1]
}
set file [open $folder/endpoints.csv.new w]
puts $file "endpoint,slack_ps,launch_ps,data_ps,capture_ps,check_ps,startpoint"
set no_clock 0
dict for {pin values} $worst {
    lassign $values slack start_pin first_arrival arrival required capture
    lassign [launch_time $start_pin $first_arrival] launch missing
    incr no_clock $missing
    puts $file [format "%s,%.3f,%.3f,%.3f,%.3f,%.3f,%s" [csv_name $pin] $slack $launch [expr {$arrival - $launch}] \
        $capture [expr {$required - $capture}] [csv_name [get_full_name $start_pin]]]
}
close $file
file rename -force $folder/endpoints.csv.new $folder/endpoints.csv
set endpoint_count [sta::endpoint_count]
puts "grt_snapshot: endpoints.csv has [dict size $worst] constrained endpoints of $endpoint_count, setup at corner $scene"
puts "grt_snapshot: $no_clock register startpoints have no clock-to-output arc, so their launch time is their output's arrival"
puts "grt_snapshot: endpoints took [expr {[clock seconds] - $start}] s"

# Write the cell masters
# The stage margin check compares them with the final database to find the
# cells that the routed ECO swapped or added on a losing path.
set file [open $folder/cells.csv.new w]
puts $file "instance,master"
foreach inst [$block getInsts] {
    puts $file "[csv_name [$inst getName]],[[$inst getMaster] getName]"
}
close $file
file rename -force $folder/cells.csv.new $folder/cells.csv
puts "grt_snapshot: cells.csv has [llength [$block getInsts]] instances"

# Record the session
set file [open $folder/snapshot.txt w]
puts $file "corner $scene"
puts $file "scan_en_free [info exists ::env(SCAN_EN_FREE)]"
puts $file "setup_margin_grt [expr {[info exists ::env(SETUP_MARGIN_GRT)] ? $::env(SETUP_MARGIN_GRT) : {unset}}]"
puts $file "nets $written"
puts $file "endpoints [dict size $worst]"
close $file
puts "grt_snapshot: done"
