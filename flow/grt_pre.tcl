# Repair margins at global route

set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_GRT)

# Slew margin for the repair at global route
# Run r18 (no margin) ended with 258 pins over the slew limit at SS after
# route. Run r19 aimed 20% under the limit, which left 26 pins, but its
# repair put 1,406 repeaters on long nets, 197 new buffers in the window
# x 55 to 95 um, y 135 to 190 um beside the east pin edge of thread 2's even
# bank, and the router left 173 of its 233 markers there (run r18: 47 in all).
# Global route's capacitance estimate is off by 6.7% at the median (run r19's
# correlation), so the repair aims 10% under the limit: the median error with
# a little room, and about half the repeaters' margin. What still misses after
# route is for the routed ECO.
set ::env(SLEW_MARGIN) 10

# Hold budget at the scan chains' first flip-flops
# Run r18 missed hold by 40.9 ps at SS after route on the scan input of the
# first flip-flop of chain 5, against 10 ps of margin at global route. Those
# paths are long wires from the west edge, few neighbours lie beside them, and
# global route estimates scan nets high (RC break-down of run r13: scan nets'
# capacitance +18.9% and wire delay +11.7% at the median, and nets with no
# metal beside them twice the extraction), so the estimate shows a data delay
# that the routed wire does not have. The eight first flip-flops get 60 ps more
# hold uncertainty for this stage's repair only; flow/grt_post.tcl takes it off
# before the snapshot and the written constraints.
proc scan_chain_heads {} {
    set block [ord::get_db_block]
    set heads {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} { error "grt_pre: no port scan_in\[$chain\]" }
        set net [$bterm getNet]
        set found ""
        # Walk through the port buffer and any hold buffers to the scan input
        for {set step 0} {$step < 50 && $found eq ""} {incr step} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { set found $inst; break }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
            if {$found ne ""} break
            if {$next eq "NULL"} break
            set net $next
        }
        if {$found eq ""} { error "grt_pre: cannot find the first flip-flop of scan chain $chain" }
        lappend heads [$found getName]
    }
    return $heads
}
set ::scan_head_clock_pins [lmap name [scan_chain_heads] { get_pins $name/CLK }]
set ::scan_head_hold_uncertainty 70
foreach pin $::scan_head_clock_pins {
    set_clock_uncertainty -hold $::scan_head_hold_uncertainty $pin
}
puts "grt_pre: hold uncertainty $::scan_head_hold_uncertainty ps on [llength $::scan_head_clock_pins] scan chain heads: [join [lmap pin $::scan_head_clock_pins {get_full_name $pin}] {, }]"

# Hold budget of the classes that lose hold after global route
# Run r20 with the routed ECO of run e20 missed hold at FF on 19 endpoints,
# and 443 more ended under 10 ps, after this stage had repaired every path to
# 10 ps. Two classes lose most. Paths from the input ports lose up to 20 ps,
# because their budgets count from the register nearest the mean clock
# arrival, which sign-off chooses again on the routed tree (in_valid into
# u_intake.link_data[95]: -7.9 ps; the writeback and message-return port
# registers: 132 endpoints under 10 ps). The data inputs of the write buses'
# registers and of the writeback and message-return buffer entries, which sit
# behind clock gates, lose up to 14 ps (write_data[237]: -3.6 ps; 215
# endpoints under 10 ps). For this stage's repair only, paths from the data
# inputs need 20 ps more hold slack and paths into the data pins of the
# second class 10 ps more, set as minimum delays, which add to the hold
# requirement and keep the clocks' latency, uncertainty and pessimism
# removal; flow/grt_post.tcl takes them off again.
#
# Run r21 set the budget as clock uncertainty on these registers' clock
# pins, which also covers their scan inputs: 3,748 hold buffers at this
# stage instead of 355. On run r21's clock tree (placement estimate, FF),
# 2,534 scan inputs of the second class lie under 25 ps of hold slack
# against 793 data inputs, and 304 scan inputs of the input ports' capture
# registers against 274 data inputs; the scan paths do not lose after route
# as the data paths do, so the budget leaves them.
set data_inputs [get_ports {in_valid in_data[*] op_credit wb_* mr_valid mr_thread[*] mr_reg[*] mr_tag[*] mr_dword_en[*] mr_data[*]}]
set ::hold_budget_inputs $data_inputs
set ::hold_budget_data_pins [get_pins {u_scheduler.u_wb_bus.write_data*/D u_scheduler.u_mr_bus.write_data*/D u_wb_buffer.g_entry*/D u_mr_buffer.g_entry*/D}]
if {[llength $data_inputs] < 500 || [llength $::hold_budget_data_pins] < 2000} {
    error "grt_pre: found [llength $data_inputs] data input ports and [llength $::hold_budget_data_pins] write bus and buffer data pins"
}
set_min_delay 20 -from $::hold_budget_inputs
set_min_delay 10 -to $::hold_budget_data_pins
puts "grt_pre: hold budget 20 ps on paths from [llength $data_inputs] data input ports, 10 ps on paths into [llength $::hold_budget_data_pins] write bus and buffer data pins"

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

# Repair the long nets' slew with their own margin after the flow's repair
# The flow calls repair_design_helper once, before its legalisation, its
# incremental route and its timing repair; flow/grt_slew.tcl gives the
# reason and the margin.
source [file join $::env(PROJECT_ROOT) flow grt_slew.tcl]
if {[info commands flow_repair_design_helper] eq ""} {
    rename repair_design_helper flow_repair_design_helper
    proc repair_design_helper {} {
        flow_repair_design_helper
        repair_long_net_slew
    }
}
