# After global route

# Take the scan chain heads' extra hold uncertainty off again
# flow/grt_pre.tcl set it for this stage's repair; the snapshot and the
# written constraints keep the clock's own uncertainty.
if {![info exists ::scan_head_clock_pins]} { error "grt_post: flow/grt_pre.tcl set no scan chain heads" }
foreach pin $::scan_head_clock_pins {
    unset_clock_uncertainty -hold $pin
}

# Take the hold budget of the losing classes off again
if {![info exists ::hold_budget_pins]} { error "grt_post: flow/grt_pre.tcl set no hold budget pins" }
foreach pin $::hold_budget_pins {
    unset_clock_uncertainty -hold $pin
}

# Keep the global-route estimates of wires and endpoint slack
# The layer RC correlation and the stage-margin check compare them with the
# extracted final layout.
set ::env(SNAPSHOT_DIR) [file join $::env(WORK_HOME) grt_snapshot]
source [file join $::env(PROJECT_ROOT) scripts grt_snapshot.tcl]
