# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints of placement, which give the ports their clock only; the
# project's constraints are read again below on the routed clock tree.
load_design 5_3_fillcell.odb 3_place.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires
# Extracted by flow/eco_extract.tcl with the same rules as the final report.
# The file is read once for each corner: read once for both, the fast
# corner's hold came out a few ps off.
proc eco_read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
}
eco_read_parasitics

# Read the constraints again on the routed clock tree
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. Global route's constraints
# chose it on the tree's estimate, and sign-off chooses it again on the routed
# database: in run r20 the two were different registers, and the input
# in_valid met hold at FF by 7.6 ps in the flow's timing but missed it by
# 12.6 ps at sign-off, so this ECO did not see the miss. The constraints are
# read as the clock tree stage reads them (flow/cts_post.tcl), once the routed
# parasitics are in, and the parasitics are read again after them, since a
# load set by the constraints is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
eco_read_parasitics
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
    error "eco: the constraints chose no register at the mean clock arrival"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "eco: port budgets count from [lindex [split $key ,] 1] (clock [lindex [split $key ,] 0])"
}

# Measure what is left
proc slack_ps {side corner} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
proc report_slacks {label} {
    foreach corner {slow fast} {
        foreach side {max min} {
            set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e9}]
            puts [format "eco: %s, %s %s slack %.1f ps, total %.3f ns" $label $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] [slack_ps $side $corner] $total]
        }
    }
}
report_slacks before
set hold_before [dict create slow [slack_ps min slow] fast [slack_ps min fast]]

# Sum the setup misses
proc tns_ps {corner} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]
}

# Tell whether hold got worse at either corner
proc hold_lost {reference tolerance} {
    foreach corner {slow fast} {
        if {[slack_ps min $corner] < [dict get $reference $corner] - $tolerance} { return 1 }
    }
    return 0
}

# Count the SLVT cells
# Counted as the placement check counts them, against the cap of the
# technology set-up.
source [file join $::env(TECH_DIR) vt.tcl]
set slvt_cap [expr {$slvt_cap_pct / 100.0}]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "eco: %d of %d standard cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Swap setup paths to SLVT
# The kit's LVT, RVT and SLVT cells differ only in their implant layers, so a
# swap leaves every pin and wire where it is and the extracted parasitics
# stay true. Cells whose pins have less than 20 ps of hold slack are left
# alone, because a faster cell there would open a hold miss. A flip-flop's
# hold risk lies on every path that it launches or captures, which the slack
# of the pin on the path does not show, so a flip-flop is taken only when
# each of its pins has 20 ps of hold slack. In run r11, which swapped
# flip-flops on the path pin's slack alone, slow-corner hold went from -14.9
# to -26.7 ps. Clock gates and latches stay as they are.
proc flop_swap_safe {db_inst} {
    foreach iterm [$db_inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} continue
        set pin [get_pins -quiet [$db_inst getName]/[$mterm getName]]
        if {[llength $pin] == 0} continue
        set hold [get_property $pin slack_min]
        if {$hold ne "INF" && [sta::time_ui_sta $hold] < 20e-12} { return 0 }
    }
    return 1
}
# Each round takes the worst paths again after the last round's swaps, so the
# rounds go on while swaps are found. The swaps aim 2 ps over zero, as the
# hold swaps below do.
set setup_target 2
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
    set round_hold [dict create slow [slack_ps min slow] fast [slack_ps min fast]]
    set round_swaps {}
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
        -group_path_count 500 -endpoint_path_count 1]
    if {[llength $paths] == 0} break

    # Pick the cells first
    # The paths are gone once timing updates, so their pins are taken before
    # any slack is asked for.
    set path_pins [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            dict set path_pins [get_full_name $pin] 1
        }
    }
    set picks [dict create]
    foreach pin_name [dict keys $path_pins] {
        set pin [get_pins $pin_name]
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        set name [[$db_inst getMaster] getName]
        if {[regexp {^(ASYNC|DHL|DLL|ICG)} $name]} continue
        if {[regexp {^(DFF|SDF)} $name] && ![flop_swap_safe $db_inst]} continue
        if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} continue
        set master [[ord::get_db] findMaster $faster]
        if {$master eq "NULL"} continue
        set hold_margin [get_property $pin slack_min]
        if {$hold_margin eq "INF" || [sta::time_ui_sta $hold_margin] < 20e-12} continue
        dict set picks [$db_inst getName] [list $db_inst $master]
    }
    dict for {name pick} $picks {
        if {$slvt + 1 > $slvt_cap * $cells} break
        lassign $pick db_inst master
        lappend round_swaps [list $db_inst [$db_inst getMaster]]
        $db_inst swapMaster $master
        incr slvt
    }

    # Take back a round that cost hold at either corner
    if {[hold_lost $round_hold 0.05]} {
        foreach swap $round_swaps {
            lassign $swap db_inst master
            $db_inst swapMaster $master
            incr slvt -1
        }
        puts [format "eco: round %d cost hold, %d swaps taken back" $round [llength $round_swaps]]
        break
    }
    puts [format "eco: round %d, %d paths, %d cells swapped to SLVT, setup slack %.1f ps" \
        $round [llength $paths] [llength $round_swaps] [slack_ps max slow]]
    incr swapped [llength $round_swaps]
    if {[llength $round_swaps] == 0} break
}
puts [format "eco: %d cells swapped, %d of %d standard cells now SLVT (%.1f%%)" \
    $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Clock early capture registers later
# Where a path still misses at a register whose leaf clock buffer has a
# slower flavour, that buffer is swapped, so that its registers are clocked a
# few ps later and the path gains as much. The buffer keeps its pins and
# wires, as the cells above do. Only leaf buffers that drive flip-flops
# alone are taken, and only where each of those flip-flops has 10 ps of hold
# slack at its inputs and 50 ps of setup slack on the paths that it launches.
# A slower leaf buffer adds a few ps, and the scan inputs of the hazard
# registers had 15 to 17 ps of hold slack in run r28, so the hold floor is
# lower than the swaps' above; a round that costs setup or hold is taken
# back whole.
proc leaf_driver {db_inst} {
    set clock_pin [$db_inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return NULL }
    set driver NULL
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            return NULL
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return NULL }
    return $driver
}
proc leaf_delay_safe {driver} {
    set net [[$driver findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set flop [$iterm getInst]
        foreach pin_iterm [$flop getITerms] {
            set mterm [$pin_iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} continue
            set pin [get_pins -quiet [$flop getName]/[$mterm getName]]
            if {[llength $pin] == 0} continue
            if {[$mterm getIoType] eq "INPUT"} {
                set slack [get_property $pin slack_min]
                set floor 10e-12
            } else {
                set slack [get_property $pin slack_max]
                set floor 50e-12
            }
            if {$slack ne "INF" && [sta::time_ui_sta $slack] < $floor} { return 0 }
        }
    }
    return 1
}
set delayed 0
for {set round 1} {$round <= 4} {incr round} {
    set round_setup [list [slack_ps max slow] [tns_ps slow]]
    set round_hold [dict create slow [slack_ps min slow] fast [slack_ps min fast]]
    set round_swaps {}

    # Pick the buffers first
    set captures [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
        -group_path_count 500 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[$endpoint is_top_level_port]} continue
        set db_inst [sta::sta_to_db_inst [$endpoint instance]]
        dict set captures [$db_inst getName] $db_inst
    }
    set picks [dict create]
    foreach db_inst [dict values $captures] {
        set driver [leaf_driver $db_inst]
        if {$driver eq "NULL" || [dict exists $picks [$driver getName]]} continue
        set driver_name [[$driver getMaster] getName]
        if {[regsub {_ASAP7_75t_SL$} $driver_name {_ASAP7_75t_L} slower] == 0
            && [regsub {_ASAP7_75t_L$} $driver_name {_ASAP7_75t_R} slower] == 0} continue
        set master [[ord::get_db] findMaster $slower]
        if {$master eq "NULL" || ![leaf_delay_safe $driver]} continue
        dict set picks [$driver getName] [list $driver $master]
    }
    dict for {name pick} $picks {
        lassign $pick driver master
        if {[string match *_ASAP7_75t_SL [[$driver getMaster] getName]]} { incr slvt -1 }
        lappend round_swaps [list $driver [$driver getMaster]]
        $driver swapMaster $master
        puts "eco: leaf clock buffer $name now [$master getName]"
    }
    if {[llength $round_swaps] == 0} break

    # Take back a round that cost setup or hold
    lassign $round_setup wns_before tns_before
    if {[slack_ps max slow] < $wns_before - 0.05 || [tns_ps slow] < $tns_before - 1.0
        || [hold_lost $round_hold 0.05]} {
        foreach swap $round_swaps {
            lassign $swap driver master
            $driver swapMaster $master
            if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        }
        puts [format "eco: clock round %d cost setup or hold, %d swaps taken back" $round [llength $round_swaps]]
        break
    }
    puts [format "eco: clock round %d, %d leaf buffers slowed, setup slack %.1f ps, total %.3f ns" \
        $round [llength $round_swaps] [slack_ps max slow] [expr {[tns_ps slow] / 1000.0}]]
    incr delayed [llength $round_swaps]
}
puts "eco: $delayed leaf clock buffers slowed"

# Swap hold paths to RVT
# A slower flavour of the same cell lengthens a short path without a new cell
# or wire. Only cells with 50 ps of setup slack on every pin that the path
# uses are taken, and a round that costs setup at the slow corner is taken
# back whole.
#
# A flip-flop is taken as the launch of a short path: its output is slower
# in RVT. Run r21 ended with 6 hold misses at FF, -1.4 ps at worst, each from
# a message-return port register (SDFHx1, LVT) through one RVT inverter into
# the buffer's first entry; the inverter was already RVT, so only the launch
# register could slow the path. A flip-flop is also the capture of the paths
# into it, whose setup and hold times change with its flavour, and the
# round's take-back sees only the worst slack and setup's total; so a
# flip-flop is taken only when each of its pins has 50 ps of setup slack and
# its data and scan inputs have 10 ps of hold slack.
proc launch_swap_safe {db_inst} {
    foreach iterm [$db_inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet [$db_inst getName]/[$mterm getName]]
        if {[llength $pin] == 0} continue
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && [sta::time_ui_sta $setup] < 50e-12} { return 0 }
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK}} {
            set hold [get_property $pin slack_min]
            if {$hold ne "INF" && [sta::time_ui_sta $hold] < 10e-12} { return 0 }
        }
    }
    return 1
}
# The swaps aim 2 ps over zero, since the sign-off's timing of the same
# database differs from this one by about a tenth of a ps (run r21: -1.5 ps
# here, -1.4 ps at sign-off) and a path at +0.2 ps is not met with room.
set hold_target 2
set slowed 0
for {set round 1} {$round <= 5} {incr round} {
    set round_setup [list [slack_ps max slow] [tns_ps slow]]
    set round_hold [dict create slow [slack_ps min slow] fast [slack_ps min fast]]
    set round_swaps {}

    # Pick the cells first
    set path_pins [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
            -group_path_count 1000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} continue
                dict set path_pins [get_full_name $pin] 1
            }
        }
    }
    if {[dict size $path_pins] == 0} break
    set picks [dict create]
    foreach pin_name [dict keys $path_pins] {
        set pin [get_pins $pin_name]
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        set name [[$db_inst getMaster] getName]
        if {[regexp {^(ASYNC|DHL|DLL|ICG)} $name]} continue
        if {[regexp {^(DFF|SDF)} $name]} {
            if {[get_property $pin direction] ne "output" || ![launch_swap_safe $db_inst]} continue
        }
        if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] == 0
            && [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] == 0} continue
        set master [[ord::get_db] findMaster $slower]
        if {$master eq "NULL"} continue
        set setup_margin [get_property $pin slack_max]
        if {$setup_margin eq "INF" || [sta::time_ui_sta $setup_margin] < 50e-12} continue
        dict set picks [$db_inst getName] [list $db_inst $master]
    }
    dict for {name pick} $picks {
        lassign $pick db_inst master
        if {[string match *_ASAP7_75t_SL [[$db_inst getMaster] getName]]} { incr slvt -1 }
        lappend round_swaps [list $db_inst [$db_inst getMaster]]
        $db_inst swapMaster $master
    }
    if {[llength $round_swaps] == 0} break

    # Take back a round that cost setup or hold
    lassign $round_setup wns_before tns_before
    if {[slack_ps max slow] < min($wns_before, 0.0) - 0.05 || [tns_ps slow] < $tns_before - 1.0
        || [hold_lost $round_hold 0.05]} {
        foreach swap $round_swaps {
            lassign $swap db_inst master
            $db_inst swapMaster $master
            if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        }
        puts [format "eco: hold round %d cost setup or hold, %d swaps taken back" $round [llength $round_swaps]]
        break
    }
    puts [format "eco: hold round %d, %d cells slowed, hold slack %.1f ps slow, %.1f ps fast" \
        $round [llength $round_swaps] [slack_ps min slow] [slack_ps min fast]]
    incr slowed [llength $round_swaps]
}
puts [format "eco: %d cells slowed for hold, %d of %d standard cells now SLVT (%.1f%%)" \
    $slowed $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Swap slew drivers to SLVT
# The faster flavour drives harder, so a net a little over the slew limit can
# be brought under it without a new cell. Run r20 ended with 88 pins over the
# limit at SS, most of them within 15% of it. A driver with less than 20 ps of
# hold slack, a flip-flop and a clock gate stay as they are, and the round is
# taken back whole if it costs hold.
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { lappend pins $name }
    }
    if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
        error "eco: [sta::max_slew_violation_count] slew violations, but none could be read from the report"
    }
    return [lsort -unique $pins]
}
set slew_before [slew_pins]
set slew_hold [dict create slow [slack_ps min slow] fast [slack_ps min fast]]
set picks [dict create]
set skipped [dict create register 0 fastest 0 hold 0]
foreach pin_name $slew_before {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set db_inst [sta::sta_to_db_inst [$driver instance]]
        set name [[$db_inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $name]} { dict incr skipped register; continue }
        if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} { dict incr skipped fastest; continue }
        set master [[ord::get_db] findMaster $faster]
        if {$master eq "NULL"} { dict incr skipped fastest; continue }
        set hold_margin [get_property $driver slack_min]
        if {$hold_margin eq "INF" || [sta::time_ui_sta $hold_margin] < 20e-12} { dict incr skipped hold; continue }
        dict set picks [$db_inst getName] [list $db_inst $master]
    }
}
set slew_swaps {}
dict for {name pick} $picks {
    if {$slvt + 1 > $slvt_cap * $cells} break
    lassign $pick db_inst master
    lappend slew_swaps [list $db_inst [$db_inst getMaster]]
    $db_inst swapMaster $master
    incr slvt
}
if {[hold_lost $slew_hold 0.05]} {
    foreach swap $slew_swaps {
        lassign $swap db_inst master
        $db_inst swapMaster $master
        incr slvt -1
    }
    puts [format "eco: slew swaps cost hold, %d swaps taken back" [llength $slew_swaps]]
} else {
    puts [format "eco: %d slew drivers swapped to SLVT, pins over the slew limit %d -> %d, %d of %d standard cells now SLVT (%.1f%%)" \
        [llength $slew_swaps] [llength $slew_before] [llength [slew_pins]] $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
puts [format "eco: slew pins whose driver was left: %d on a flip-flop or clock gate, %d already SLVT, %d under 20 ps of hold slack" \
    [dict get $skipped register] [dict get $skipped fastest] [dict get $skipped hold]]

# Check that no hold was lost
# Each round may lose up to 0.05 ps, so six may lose 0.3.
if {[hold_lost $hold_before 0.3]} {
    error "eco: the swaps made hold worse at a corner"
}
report_slacks after
if {min([slack_ps min slow], [slack_ps min fast]) < 0} {
    puts "eco: hold misses left for the hold buffers of flow/eco_cells.tcl"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
