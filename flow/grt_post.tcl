# After global route

# Repair the slew that the timing repair left, under the stage's budgets
repair_slew_after_timing

# Take the scan chain heads' extra hold uncertainty off again
# flow/grt_pre.tcl set it for this stage's repair; the snapshot and the
# written constraints keep the clock's own uncertainty.
if {![info exists ::scan_head_clock_pins]} { error "grt_post: flow/grt_pre.tcl set no scan chain heads" }
foreach pin $::scan_head_clock_pins {
    unset_clock_uncertainty -hold $pin
}

# Take the hold budget of the losing classes off again
# The written constraints and the snapshot must hold no minimum delay but
# those of the project's constraints, so the constraints are written out
# once and counted.
if {![info exists ::hold_budget_inputs] || ![info exists ::hold_budget_data_pins]} {
    error "grt_post: flow/grt_pre.tcl set no hold budget"
}
unset_path_exceptions -hold -from $::hold_budget_inputs
unset_path_exceptions -hold -to $::hold_budget_data_pins
set sdc_check [file join $::env(RESULTS_DIR) 5_1_grt_budget_check.sdc]
write_sdc $sdc_check
set fh [open $sdc_check]
set left [regexp -all -line {^set_min_delay} [read $fh]]
close $fh
file delete $sdc_check
if {$left != 0} { error "grt_post: $left minimum delays left after taking the hold budget off" }
puts "grt_post: hold budget taken off, no minimum delay left"

# Report the slew and slack left (flow/grt_slew.tcl)
report_slew_left

# Keep the global-route estimates of wires and endpoint slack
# The layer RC correlation and the stage-margin check compare them with the
# extracted final layout.
set ::env(SNAPSHOT_DIR) [file join $::env(WORK_HOME) grt_snapshot]
source [file join $::env(PROJECT_ROOT) scripts grt_snapshot.tcl]
