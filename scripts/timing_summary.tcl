# Failing setup paths by unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(SUMMARY_ODB)] [file tail $::env(SUMMARY_SDC)]
estimate_parasitics -placement

# Name the unit of a pin
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "port:[regsub {\[.*} $name {}]" }
    set head [lindex [split $name .] 0]
    if {![string match u_* $head]} { return "top" }
    set rest [lindex [split $name .] 1]
    if {$head eq "u_regfile" && [regexp {^(g_thread\[\d\])} $rest -> bank]} { return "u_regfile.$bank" }
    return $head
}

# Collect the worst path to each failing endpoint
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "timing_summary: [llength $paths] failing endpoints"
set pairs [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {[dict exists $pairs $key]} {
        lassign [dict get $pairs $key] count worst
        dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set pairs $key [list 1 $slack]
    }
}

# Print the pairs, worst first
set rows {}
dict for {key value} $pairs { lappend rows [list $key {*}$value] }
foreach row [lsort -real -index 2 $rows] {
    puts [format "%-55s %6d endpoints  worst %8.1f ps" {*}$row]
}
report_tns
report_wns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
