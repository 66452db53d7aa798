# Layer RC against extraction

set scene slow
set median_limit 5.0
set p90_limit 15.0
set missing_limit 1.0
set lines {}

proc say {line} {
    puts "rc_correlation: $line"
    lappend ::lines $line
}

proc give_up {message} {
    puts "rc_correlation: FAIL $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
    return $::env($name)
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path]} { give_up "$name $path cannot be read" }
    return $path
}

proc csv_fields {line} {
    set fields {}
    while {1} {
        if {[regexp {^"((?:[^"]|"")*)"(,|$)(.*)$} $line -> value separator line]} {
            lappend fields [string map {\"\" \"} $value]
        } elseif {[regexp {^([^,"]*)(,|$)(.*)$} $line -> value separator line]} {
            lappend fields $value
        } else {
            error "bad field in $line"
        }
        if {$separator eq ""} { return $fields }
    }
}

proc percentile {sorted share} {
    set index [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

proc relative_error {estimate extracted} {
    if {$extracted > 0} { return [expr {100.0 * ($estimate - $extracted) / $extracted}] }
    return [expr {$estimate > 0 ? 1e9 : 0.0}]
}

# Read the snapshot
set snapshot [input_file SNAPSHOT_DIR]/nets.csv
if {![file readable $snapshot]} { give_up "$snapshot cannot be read" }
set odb [input_file FINAL_ODB]
set spef [input_file FINAL_SPEF]
set report [input RC_REPORT]
set sdc [input_file SDC_FILE]
say "snapshot $snapshot"
say "database $odb"
say "parasitics $spef, corner $scene"

set file [open $snapshot]
gets $file header
set columns [csv_fields $header]
foreach column {net length_um sinks cap_fF wire_cap_fF wire_delay_ps} {
    set index($column) [lsearch -exact $columns $column]
    if {$index($column) < 0} { give_up "$snapshot has no column $column" }
}
set estimates [dict create]
set row 1
while {[gets $file line] >= 0} {
    incr row
    if {[catch {csv_fields $line} fields] || [llength $fields] != [llength $columns]} {
        give_up "$snapshot line $row cannot be read: $line"
    }
    set values {}
    foreach column {length_um sinks cap_fF wire_cap_fF wire_delay_ps} {
        set value [lindex $fields $index($column)]
        if {![string is double -strict $value]} { give_up "$snapshot line $row has $column '$value'" }
        lappend values $value
    }
    dict set estimates [lindex $fields $index(net)] $values
}
close $file
if {![dict size $estimates]} { give_up "$snapshot holds no nets" }
say "[dict size $estimates] nets in the snapshot"

# Load the final design at one corner
if {[info exists ::env(PLATFORM_TCL)] && [file readable $::env(PLATFORM_TCL)]} { source $::env(PLATFORM_TCL) }
define_corners $scene
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner $scene $lib }
read_db $odb
read_spef -corner $scene $spef
# Wire delays depend on the drivers' slews, so the constraints are read as in the flow.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    give_up "the session's units are not ps and fF"
}
sta::find_delays

# Measure each snapshot net
set start [clock seconds]
set final_nets [dict create]
foreach net [get_nets *] { dict set final_nets [get_full_name $net] $net }
set absent {}
set unextracted {}
set rows {}
dict for {name values} $estimates {
    if {![dict exists $final_nets $name]} {
        lappend absent $name
        continue
    }
    set net [dict get $final_nets $name]
    set wire_cap [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
    if {$wire_cap <= 0} {
        lappend unextracted $name
        continue
    }
    set delay 0.0
    foreach driver [sta::net_driver_pins $net] {
        foreach vertex [$driver vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ne "wire"} continue
                foreach arc [$edge timing_arcs] {
                    set delay [expr {max($delay, [$edge arc_delay $arc $scene max])}]
                }
            }
            $edges finish
        }
    }
    lassign $values length sinks cap_estimate wire_cap_estimate delay_estimate
    set cap [sta::capacitance_sta_ui [$net capacitance $scene max]]
    set delay [sta::time_sta_ui $delay]
    lappend rows [list $name $length $cap_estimate $cap [relative_error $cap_estimate $cap] \
        $wire_cap_estimate $wire_cap [relative_error $wire_cap_estimate $wire_cap] \
        $delay_estimate $delay [relative_error $delay_estimate $delay] $sinks]
}
say "measured [llength $rows] nets in [expr {[clock seconds] - $start}] s"

# Write the joined nets
if {[info exists ::env(RC_NETS_CSV)] && $::env(RC_NETS_CSV) ne ""} {
    set file [open $::env(RC_NETS_CSV) w]
    puts $file "net,length_um,cap_grt_fF,cap_ext_fF,cap_error_pct,wire_cap_grt_fF,wire_cap_ext_fF,wire_cap_error_pct,wire_delay_grt_ps,wire_delay_ext_ps,wire_delay_error_pct"
    foreach row $rows {
        set name [lindex $row 0]
        if {[regexp {[,"]} $name]} { set name "\"[string map {\" \"\"} $name]\"" }
        puts $file [join [list $name {*}[lmap value [lrange $row 1 10] { format %.4g $value }]] ,]
    }
    close $file
    say "joined nets written to $::env(RC_NETS_CSV)"
}

# Count the missing nets
set failures 0
set missing [expr {[llength $absent] + [llength $unextracted]}]
set missing_share [expr {100.0 * $missing / [dict size $estimates]}]
say [format "%d nets compared, %d missing (%.2f%%, limit %.1f%%): %d not in the final design, %d without extracted wire" \
    [llength $rows] $missing $missing_share $missing_limit [llength $absent] [llength $unextracted]]
foreach name [lrange $absent 0 19] { say "  not in the design: $name" }
foreach name [lrange $unextracted 0 19] { say "  no extracted wire: $name" }
if {[llength $absent] > 20 || [llength $unextracted] > 20} { say "  (the first 20 of each are listed here, all of them in the report)" }
if {$missing_share > $missing_limit} {
    say "FAIL too many snapshot nets are missing"
    incr failures
}
if {![llength $rows]} { give_up "no net could be compared" }

# Grade each figure
say "error is |global route - extraction| / extraction for each net of more than 20 um, the wire delay taken to its slowest sink"
foreach {label column graded} {"capacitance" 4 1 "wire delay" 10 1 "wire capacitance alone" 7 0} {
    set errors [lsort -real [lmap row $rows { expr {abs([lindex $row $column])} }]]
    set signed [lsort -real [lmap row $rows { lindex $row $column }]]
    set median [percentile $errors 0.5]
    set p90 [percentile $errors 0.9]
    set verdict [expr {$median <= $median_limit && $p90 <= $p90_limit ? "PASS" : "FAIL"}]
    if {!$graded} { set verdict "not graded" }
    say [format "%-24s median %6.2f%%  90th %6.2f%%  bias %+6.2f%%  (limits %.0f%% and %.0f%%) %s" \
        $label $median $p90 [percentile $signed 0.5] $median_limit $p90_limit $verdict]
    if {$verdict eq "FAIL"} { incr failures }
}

# Break the errors down by length and fanout
# Not graded. The groups show where the spread comes from.
say "errors by group, median and 90th percentile of the size and the median of the sign:"
set groups {}
foreach {label low high} {"length 20-25 um" 20 25 "length 25-50 um" 25 50 "length 50-90 um" 50 90 \
        "length 90-200 um" 90 200 "length over 200 um" 200 1e9} {
    lappend groups $label [lmap row $rows { if {[lindex $row 1] > $low && [lindex $row 1] <= $high} { set row } else continue }]
}
foreach {label low high} {"fanout 1" 1 1 "fanout 2-3" 2 3 "fanout 4-7" 4 7 "fanout 8 and more" 8 1e9} {
    lappend groups $label [lmap row $rows { if {[lindex $row 11] >= $low && [lindex $row 11] <= $high} { set row } else continue }]
}
foreach {label members} $groups {
    if {![llength $members]} {
        say [format "  %-20s      0 nets" $label]
        continue
    }
    set figures {}
    foreach column {4 10} {
        set errors [lsort -real [lmap row $members { expr {abs([lindex $row $column])} }]]
        set signed [lsort -real [lmap row $members { lindex $row $column }]]
        lappend figures [percentile $errors 0.5] [percentile $errors 0.9] [percentile $signed 0.5]
    }
    say [format "  %-20s %6d nets  capacitance %6.2f%% %6.2f%% %+6.2f%%  wire delay %6.2f%% %6.2f%% %+6.2f%%" \
        $label [llength $members] {*}$figures]
}

# List the worst nets
foreach {label column} {"capacitance" 4 "wire delay" 10} {
    say "worst nets by $label error, estimate / extraction:"
    set ranked [lsort -real -decreasing -index 0 [lmap row $rows { list [expr {abs([lindex $row $column])}] {*}$row }]]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry error name length cap_estimate cap cap_error wire_estimate wire_cap wire_error delay_estimate delay delay_error
        say [format "  %+8.1f%%  %7.1f um  cap %.2f / %.2f fF  delay %.2f / %.2f ps  %s" \
            [lindex $entry [expr {$column + 1}]] $length $cap_estimate $cap $delay_estimate $delay $name]
    }
}

# Write the report
say [expr {$failures ? "FAIL" : "PASS"}]
set file [open $report w]
puts $file [join $lines \n]
if {$missing} {
    puts $file "\nMissing nets"
    foreach name $absent { puts $file "not in the design: $name" }
    foreach name $unextracted { puts $file "no extracted wire: $name" }
}
close $file
puts "rc_correlation: report written to $report"
exit [expr {$failures ? 1 : 0}]
