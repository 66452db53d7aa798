# Wire status procedures of the routed ECOs

# List the statuses in a wire
proc wire_statuses {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set statuses {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set status [$decoder getWireType]
            if {$status ni $statuses} { lappend statuses $status }
        }
    }
    return $statuses
}

# Tell whether a wire crosses a box of the bins
# The bins map x,y bin numbers of the given size to the boxes that they touch.
proc wire_near {wire bins size} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set last {}
            continue
        }
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {$last eq ""} { set last [list $x $y] }
        lassign $last last_x last_y
        set x1 [expr {min($x, $last_x)}]
        set y1 [expr {min($y, $last_y)}]
        set x2 [expr {max($x, $last_x)}]
        set y2 [expr {max($y, $last_y)}]
        set last [list $x $y]
        for {set bin_x [expr {$x1 / $size}]} {$bin_x <= $x2 / $size} {incr bin_x} {
            for {set bin_y [expr {$y1 / $size}]} {$bin_y <= $y2 / $size} {incr bin_y} {
                if {![dict exists $bins $bin_x,$bin_y]} continue
                foreach box [dict get $bins $bin_x,$bin_y] {
                    lassign $box box_x1 box_y1 box_x2 box_y2
                    if {$x1 <= $box_x2 && $x2 >= $box_x1 && $y1 <= $box_y2 && $y2 >= $box_y1} { return 1 }
                }
            }
        }
    }
    return 0
}

# Set the wire status through DEF
# A plain read_def refuses a loaded block, and read_def -incremental skips
# wires. read_def -floorplan_initialize replaces the wires of the nets in its
# file and leaves the rest of the block alone, so the file holds only the
# nets that change.
proc set_wire_status {names status stem} {
    set block [ord::get_db_block]
    set list_file [file join $::env(OBJECTS_DIR) $stem.txt]
    set def_in [file join $::env(OBJECTS_DIR) ${stem}_in.def]
    set def_out [file join $::env(OBJECTS_DIR) $stem.def]
    set handle [open $list_file w]
    puts $handle [join $names \n]
    close $handle
    write_def $def_in
    puts [exec python3 [file join $::env(PROJECT_ROOT) flow eco_wire_status.py] $def_in $def_out $status $list_file]
    read_def -floorplan_initialize $def_out
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_statuses [$net getWire]] ne $status} {
            error "eco: net $name did not come back from $def_out with a $status wire"
        }
    }
    file delete $def_in $def_out
}

# Bin boxes for wire_near
# The boxes are in database units, already grown by any reach.
proc box_bins {boxes bin_size} {
    set bins [dict create]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
            for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
                dict lappend bins $bin_x,$bin_y $box
            }
        }
    }
    return $bins
}

# Sort the routed nets into those near the binned boxes and the rest
# Every wire must be ROUTED, so that the statuses set later can be undone.
proc sort_wires {bins bin_size} {
    set near {}
    set far {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set wire [$net getWire]
        if {[wire_statuses $wire] ne "ROUTED"} {
            error "eco: net [$net getName] has a wire that is not ROUTED ([wire_statuses $wire])"
        }
        if {[wire_near $wire $bins $bin_size]} {
            lappend near [$net getName]
        } else {
            lappend far [$net getName]
        }
    }
    return [list $near $far]
}

# Collect the detailed router's settings of the flow
proc route_args {} {
    set flags {}
    append_env_var flags dbProcessNode -db_process_node 1
    append_env_var flags OR_SEED -or_seed 1
    append_env_var flags OR_K -or_k 1
    append_env_var flags VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var flags VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var flags DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var flags REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var flags DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    return $flags
}

# Set the listed nets' FIXED wires back to ROUTED
# A wire that the router took up and laid again is ROUTED already.
proc release_wires {names stem} {
    set block [ord::get_db_block]
    set still_fixed {}
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" && "FIXED" in [wire_statuses [$net getWire]]} {
            lappend still_fixed $name
        }
    }
    if {[llength $still_fixed]} {
        set_wire_status $still_fixed ROUTED $stem
    }
}
