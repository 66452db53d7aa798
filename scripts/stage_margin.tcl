# Setup slack change from global route to sign-off

set scene slow
set required_share 99.0
set missing_limit 1.0
set lines {}

proc say {line} {
    puts "stage_margin: $line"
    lappend ::lines $line
}

proc give_up {message} {
    puts "stage_margin: FAIL $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
    if {![file readable $::env($name)]} { give_up "$name $::env($name) cannot be read" }
    return $::env($name)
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

# Name the script and the run
say "written by scripts/stage_margin.tcl"
if {[info exists ::env(MARGIN_RUN)] && $::env(MARGIN_RUN) ne ""} { say "run $::env(MARGIN_RUN)" }

# Read the margin and its reason
set folder [input_file SNAPSHOT_DIR]
set odb [input_file FINAL_ODB]
set spef [input_file FINAL_SPEF]
set sdc [input_file SDC_FILE]
if {![info exists ::env(MARGINS_FILE)] && [info exists ::env(TECH_DIR)]} { set ::env(MARGINS_FILE) $::env(TECH_DIR)/margins.mk }
set margins [input_file MARGINS_FILE]
set margin ""
set reason ""
set comment ""
set file [open $margins]
while {[gets $file line] >= 0} {
    if {[regexp {^#\s*(.*)$} $line -> text]} { set comment $text }
    if {[regexp {^\s*export\s+SETUP_MARGIN_GRT\s*[:?]?=\s*(\S+)\s*$} $line -> margin]} { set reason $comment }
}
close $file
if {![string is double -strict $margin]} { give_up "$margins holds no numeric SETUP_MARGIN_GRT" }
if {$reason eq ""} { give_up "$margins gives SETUP_MARGIN_GRT no reason" }
say "SETUP_MARGIN_GRT is $margin ps in $margins"
say "reason given: $reason"
say "reading: sign-off setup slack minus global-route setup slack must not be below -$margin ps at $required_share% of the endpoints both runs share; an improvement is inside the margin"

# Read the snapshot
set snapshot $folder/endpoints.csv
if {![file readable $snapshot]} { give_up "$snapshot cannot be read" }
set file [open $snapshot]
gets $file header
# Snapshots written before the split columns hold the slack alone.
set columns [csv_fields $header]
if {$columns eq {endpoint slack_ps launch_ps data_ps capture_ps check_ps startpoint}} {
    set has_split 1
} elseif {$columns eq {endpoint slack_ps}} {
    set has_split 0
} else {
    give_up "$snapshot does not begin with endpoint,slack_ps"
}
set before [dict create]
set parts_before [dict create]
set row 1
while {[gets $file line] >= 0} {
    incr row
    if {[catch {csv_fields $line} fields] || [llength $fields] != [llength $columns]} {
        give_up "$snapshot line $row cannot be read: $line"
    }
    foreach value [lrange $fields 1 [expr {$has_split ? 5 : 1}]] {
        if {![string is double -strict $value]} { give_up "$snapshot line $row cannot be read: $line" }
    }
    dict set before [lindex $fields 0] [lindex $fields 1]
    if {$has_split} { dict set parts_before [lindex $fields 0] [lrange $fields 2 end] }
}
close $file
if {![dict size $before]} { give_up "$snapshot holds no endpoints" }
say "[dict size $before] endpoints in $snapshot"

# Read the cells at global route
# The cell list only serves the report, so a snapshot without it is still
# judged, and the report says that the cells were not compared.
set cells_before [dict create]
set has_cells 0
set cells $folder/cells.csv
if {$has_split && ![file readable $cells]} {
    say "$cells cannot be read, so the cells on the losing paths are not compared"
} elseif {$has_split} {
    set has_cells 1
    set file [open $cells]
    gets $file header
    if {[csv_fields $header] ne {instance master}} { give_up "$cells does not begin with instance,master" }
    set row 1
    while {[gets $file line] >= 0} {
        incr row
        if {[catch {csv_fields $line} fields] || [llength $fields] != 2} { give_up "$cells line $row cannot be read: $line" }
        dict set cells_before {*}$fields
    }
    close $file
    say "[dict size $cells_before] cells in $cells"
}
if {!$has_split} {
    say "the snapshot holds no split columns, so the change is reported as a whole"
}

# Check that both runs time the same mode
set scan_en_free [info exists ::env(SCAN_EN_FREE)]
if {![file readable $folder/snapshot.txt]} { give_up "$folder/snapshot.txt cannot be read, so the snapshot's scan_en mode is not known" }
set file [open $folder/snapshot.txt]
set record [dict create {*}[read $file]]
close $file
if {![dict exists $record scan_en_free] || [dict get $record scan_en_free] != $scan_en_free} {
    give_up "the snapshot was not timed with scan_en_free $scan_en_free as this session is"
}
say "scan_en is [expr {$scan_en_free ? {free} : {held low}}] in both runs"

# Load the final design at one corner
say "database $odb"
say "parasitics $spef, corner $scene"
if {[info exists ::env(PLATFORM_TCL)] && [file readable $::env(PLATFORM_TCL)]} { source $::env(PLATFORM_TCL) }
define_corners $scene
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner $scene $lib }
read_db $odb
read_spef -corner $scene $spef
# The port budgets count from the mean clock arrival, which the SDC measures
# only when it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { give_up "the session's time unit is not ps" }

# Find the endpoint slacks
# The parts of the slack and the cells of each losing path are taken from the
# path objects at once, because any later timing query leaves them invalid.
set start [clock seconds]
set after [dict create]
set parts_after [dict create]
set path_cells [dict create]
foreach path_end [find_timing_paths -corner $scene -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $after $pin] && $slack >= [dict get $after $pin]} continue
    dict set after $pin $slack
    if {!$has_split} continue
    set first [[$path_end path] start_path]
    dict set parts_after $pin [list [$first pin] [sta::time_sta_ui [$first arrival]] \
        [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end data_required_time]] \
        [sta::time_sta_ui [$path_end target_clk_delay]]]
    if {[dict exists $before $pin] && $slack - [dict get $before $pin] < -$margin} {
        set names {}
        foreach point [get_property $path_end points] {
            set point_pin [get_property $point pin]
            if {[$point_pin is_top_level_port]} continue
            lappend names [[sta::sta_to_db_inst [$point_pin instance]] getName]
        }
        dict set path_cells $pin [lsort -unique $names]
    }
}
say "[dict size $after] constrained endpoints at sign-off, found in [expr {[clock seconds] - $start}] s"

# Find the launch clock arrival
# A port or a startpoint without a clock-to-output arc keeps its first
# arrival as its launch time, as in the snapshot.
proc launch_time {pin first_arrival} {
    if {[$pin is_top_level_port]} { return $first_arrival }
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "Reg Clk to Q"} continue
            set clock [sta::vertex_worst_arrival_path_rf [lindex [[$edge from_pin] vertices] 0] rise max]
            if {$clock eq "NULL" || $clock eq ""} continue
            $edges finish
            return [sta::time_sta_ui [$clock arrival]]
        }
        $edges finish
    }
    return $first_arrival
}
dict for {pin values} $parts_after {
    lassign $values start_pin first_arrival arrival required capture
    set launch [launch_time $start_pin $first_arrival]
    dict set parts_after $pin [list $launch [expr {$arrival - $launch}] $capture [expr {$required - $capture}] \
        [get_full_name $start_pin]]
}
report_wns
report_tns

# Join the endpoints
set changes {}
set missing {}
dict for {pin slack} $before {
    if {![dict exists $after $pin]} {
        lappend missing $pin
        continue
    }
    set final [dict get $after $pin]
    lappend changes [list [expr {$final - $slack}] $slack $final $pin]
}
set added [expr {[dict size $after] - [llength $changes]}]
set missing_share [expr {100.0 * [llength $missing] / [dict size $before]}]
say [format "%d endpoints in common, %d of the snapshot missing at sign-off (%.2f%%, limit %.1f%%), %d new at sign-off" \
    [llength $changes] [llength $missing] $missing_share $missing_limit $added]
foreach pin [lrange $missing 0 19] { say "  missing: $pin" }
if {[llength $missing] > 20} { say "  (the first 20 are listed here, all of them in the report)" }
set failures 0
if {$missing_share > $missing_limit} {
    say "FAIL too many endpoints of the snapshot are missing"
    incr failures
}
if {![llength $changes]} { give_up "no endpoint is common to both runs" }

# Print the distribution
set changes [lsort -real -index 0 $changes]
set sorted [lmap change $changes { lindex $change 0 }]
set points [list [format "min %.1f" [lindex $sorted 0]]]
foreach percent {1 5 10 50 90 95 99} {
    lappend points [format "p%d %.1f" $percent [percentile $sorted [expr {$percent / 100.0}]]]
}
lappend points [format "max %.1f" [lindex $sorted end]]
say "slack change in ps: [join $points {, }]"
set outside 0
foreach value $sorted {
    if {$value < -$margin} { incr outside }
}
set inside_share [expr {100.0 * ([llength $sorted] - $outside) / [llength $sorted]}]
say [format "%d endpoints lose more than %s ps, %.2f%% stay inside the margin (at least %.0f%% must)" $outside $margin $inside_share $required_share]

# Split the change
# Each term is the change of one part of the slack, signed as slack, so the
# four add up to the change: launch clock and data path count against it,
# capture clock and the setup check (setup time, uncertainty, CRPR) for it.
set term_names {{launch clock} {data path} {capture clock} {setup check}}
proc terms {pin} {
    lassign [dict get $::parts_before $pin] launch data capture check
    lassign [dict get $::parts_after $pin] final_launch final_data final_capture final_check
    return [list [expr {$launch - $final_launch}] [expr {$data - $final_data}] \
        [expr {$final_capture - $capture}] [expr {$final_check - $check}]]
}
if {$has_split} {
    set losers [lmap change $changes { if {[lindex $change 0] < -$margin} { lindex $change 3 } else continue }]
    say "split of the change into launch clock, data path, capture clock and setup check terms, in ps of slack"
    set sums {0 0 0 0}
    set largest {0 0 0 0}
    set moved 0
    foreach pin $losers {
        set values [terms $pin]
        set sums [lmap sum $sums value $values { expr {$sum + $value} }]
        set index [lsearch -exact $values [tcl::mathfunc::min {*}$values]]
        lset largest $index [expr {[lindex $largest $index] + 1}]
        if {[lindex [dict get $parts_before $pin] 4] ne [lindex [dict get $parts_after $pin] 4]} { incr moved }
    }
    if {[llength $losers]} {
        set count [llength $losers]
        say [format "  %d endpoints outside the margin, mean terms: %s" $count [join [lmap name $term_names sum $sums {
            format "%s %+.1f" $name [expr {$sum / $count}] }] {, }]]
        say "  largest loss of each of them: [join [lmap name $term_names number $largest { format "%s %d" $name $number }] {, }]"
        say "  $moved of them start their worst path at another pin at sign-off, where the terms compare two paths"
    }

    # Hold each term at its global-route value in turn
    set held {0 0 0 0}
    foreach change $changes {
        lassign $change delta slack final pin
        foreach value [terms $pin] index {0 1 2 3} {
            if {$delta - $value < -$margin} { lset held $index [expr {[lindex $held $index] + 1}] }
        }
    }
    say "  outside the margin with one term held at its global-route value: [join [lmap name $term_names number $held { format "%s %d" $name $number }] {, }]"
}

# Count the cells changed since global route
if {$has_cells} {
    set swapped_cells [dict create]
    set new_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $cells_before $name]} {
            if {[dict get $cells_before $name] ne $master} { dict set swapped_cells $name 1 }
        } elseif {[llength [lmap iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]]} {
            dict set new_cells $name 1
        }
    }
    set on_swapped 0
    set on_added 0
    foreach pin $losers {
        if {![dict exists $path_cells $pin]} continue
        set names [dict get $path_cells $pin]
        if {[llength [lmap name $names { if {[dict exists $swapped_cells $name]} { set name } else continue }]]} { incr on_swapped }
        if {[llength [lmap name $names { if {[dict exists $new_cells $name]} { set name } else continue }]]} { incr on_added }
    }
    say "  [dict size $swapped_cells] cells changed master and [dict size $new_cells] cells with signal pins were added after global route"
    say "  endpoints outside the margin whose sign-off path passes a changed cell: $on_swapped, an added cell: $on_added"
}

# List the worst endpoints
say "worst endpoints, change = sign-off - global route[expr {$has_split ? {, then its launch, data, capture and check terms} : {}}]:"
foreach change [lrange $changes 0 14] {
    lassign $change delta slack final pin
    set line [format "  %+8.1f ps  global route %8.1f  sign-off %8.1f  %s" $delta $slack $final $pin]
    if {$has_split} { append line "  [join [lmap value [terms $pin] { format %+.1f $value }] { }]" }
    say $line
}

if {$inside_share < $required_share} {
    say "FAIL fewer than $required_share% of the endpoints stay inside SETUP_MARGIN_GRT"
    incr failures
}
say [expr {$failures ? "FAIL" : "PASS"}]

# Write the report
if {[info exists ::env(MARGIN_REPORT)] && $::env(MARGIN_REPORT) ne ""} {
    set file [open $::env(MARGIN_REPORT) w]
    puts $file [join $lines \n]
    if {[llength $missing]} { puts $file "\nMissing endpoints\n[join $missing \n]" }
    close $file
    puts "stage_margin: report written to $::env(MARGIN_REPORT)"
}
exit [expr {$failures ? 1 : 0}]
