# Repair margins at global route

set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_GRT)

# Set the layers and their capacity
source [file join $::env(PROJECT_ROOT) flow fastroute.tcl]

# Take the non-default rules off the clock nets
# Global route drops a clock net's rule when the net sits in congestion, and
# then starts all its congestion passes again, once for each such net. The
# tree's nets are routed at the default width and spacing instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "grt_pre: non-default rules taken off $cleared nets"

# Widen the legaliser's reach for this stage
# A buffer that repair puts over the back-to-back columns B and C can stand
# more than the default 500 sites from a free site, and the stage then stops
# (DPL-0036 on wire46066, probe r16p). The flow calls detailed_placement with
# no arguments, so the command is wrapped here to allow 60 um.
if {[info commands dpl_detailed_placement] eq ""} {
    rename detailed_placement dpl_detailed_placement
    proc detailed_placement {args} {
        if {[lsearch -exact $args -max_displacement] < 0} { lappend args -max_displacement {60 60} }
        dpl_detailed_placement {*}$args
    }
}
