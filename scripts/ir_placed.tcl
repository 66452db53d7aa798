# Static IR drop estimate on a placed database

proc say {line} {
    puts "ir_placed: $line"
}

proc give_up {message} {
    puts "ir_placed: FAIL $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
    if {![file readable $::env($name)]} { give_up "$name $::env($name) cannot be read" }
    return $::env($name)
}

proc count_unconnected {block} {
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr count
                break
            }
        }
    }
    return $count
}

say "design-time estimate from an earlier run's instance power, not the sign-off's IR check"

# Read the inputs
set odb [input_file IR_ODB]
set power_table [input_file IR_POWER]
if {![info exists ::env(IR_DIR)] || $::env(IR_DIR) eq ""} { give_up "IR_DIR is not set" }
set out_dir $::env(IR_DIR)
file mkdir $out_dir
set nets {VDD VSS}
if {[info exists ::env(IR_NETS)] && $::env(IR_NETS) ne ""} { set nets $::env(IR_NETS) }

say "database $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins
# Cells that placement adds or swaps join the supply nets only later in the
# flow, and the solver would leave their current out. The database's own
# connection rules are applied here instead.
set before [count_unconnected $block]
global_connect
set after [count_unconnected $block]
say "instances with an unconnected supply pin: $before before the connection rules, $after after"
if {$after > 0} { give_up "$after instances keep an unconnected supply pin" }

# Set the layer and via resistances
# The solver takes a layer's resistance from the parasitics estimate when one
# is set and from the database otherwise, so both get the kit's values.
set sheet_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401}
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set scene [sta::cmd_scene]
foreach {name ohms} [concat $sheet_ohms $cut_ohms] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { give_up "layer $name is not in the technology" }
    $layer setResistance $ohms
    if {[$layer getType] eq "ROUTING"} {
        set width_m [expr {double([$layer getWidth]) / $dbu * 1e-6}]
        est::set_layer_rc_cmd $layer $scene [expr {$ohms / $width_m}] [est::layer_capacitance $layer $scene]
        set used [expr {[est::layer_resistance $layer $scene] * $width_m}]
    } else {
        est::set_layer_rc_cmd $layer $scene $ohms 0.0
        set used [est::layer_resistance $layer $scene]
    }
    if {abs($used - $ohms) > 1e-6 * $ohms} { give_up "$name resistance reads back as $used, not $ohms" }
}
say "ohm per square: $sheet_ohms"
say "ohm per cut: $cut_ohms"

# Read the instance power
set file [open $power_table]
gets $file header
set columns [split $header \t]
set name_column [lsearch -exact $columns instance]
set cell_column [lsearch -exact $columns cell]
set watts_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $cell_column < 0 || $watts_column < 0} {
    give_up "$power_table has no instance, cell and total_w columns"
}
set table [dict create]
set cell_sum [dict create]
set cell_count [dict create]
set table_watts 0.0
set row 1
while {[gets $file line] >= 0} {
    incr row
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set cell [lindex $fields $cell_column]
    set watts [lindex $fields $watts_column]
    if {$name eq "" || ![string is double -strict $watts] || $watts < 0} {
        give_up "$power_table line $row cannot be read: $line"
    }
    dict set table $name $watts
    dict incr cell_count $cell
    set sum $watts
    if {[dict exists $cell_sum $cell]} { set sum [expr {[dict get $cell_sum $cell] + $watts}] }
    dict set cell_sum $cell $sum
    set table_watts [expr {$table_watts + $watts}]
}
close $file
if {[dict size $table] == 0} { give_up "$power_table holds no instance" }
say [format "power table %s: %d instances, %.2f mW" $power_table [dict size $table] [expr {$table_watts * 1e3}]]

# Give each instance its power
# Names are matched without escapes. A standard cell that the table does not
# list takes the mean power of its master there. A macro takes its own figure
# plus the 3 mW assumed for its array.
set macro_extra_watts 3e-3
set counts [dict create matched 0 by_cell 0 unpowered 0 macros 0]
set sums [dict create matched 0.0 by_cell 0.0 macros 0.0]
set placed [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set cell [$master getName]
    dict set placed $name 1
    if {[$master getType] eq "BLOCK"} {
        if {![dict exists $table $name]} { give_up "macro $name is not in $power_table" }
        set watts [expr {[dict get $table $name] + $macro_extra_watts}]
        set kind macros
    } elseif {[dict exists $table $name]} {
        set watts [dict get $table $name]
        set kind matched
    } elseif {[dict exists $cell_sum $cell]} {
        set watts [expr {[dict get $cell_sum $cell] / [dict get $cell_count $cell]}]
        set kind by_cell
    } else {
        dict incr counts unpowered
        continue
    }
    psm::set_inst_power $inst $scene $watts
    dict incr counts $kind
    dict set sums $kind [expr {[dict get $sums $kind] + $watts}]
}
if {[dict get $counts macros] == 0} { give_up "no macro found in $odb" }
set absent 0.0
set absent_count 0
dict for {name watts} $table {
    if {![dict exists $placed $name]} {
        set absent [expr {$absent + $watts}]
        incr absent_count
    }
}
set total [expr {[dict get $sums matched] + [dict get $sums by_cell] + [dict get $sums macros]}]
say [format "macros: %d at %.2f mW, each with %.1f mW added for its array (estimate)" \
    [dict get $counts macros] [expr {[dict get $sums macros] * 1e3}] [expr {$macro_extra_watts * 1e3}]]
say [format "cells matched by name: %d at %.2f mW" [dict get $counts matched] [expr {[dict get $sums matched] * 1e3}]]
say [format "cells at the mean power of their master: %d at %.2f mW" \
    [dict get $counts by_cell] [expr {[dict get $sums by_cell] * 1e3}]]
say [format "cells whose master the table does not list, taken at 0 mW: %d" [dict get $counts unpowered]]
say [format "table instances not in this database, left out: %d at %.2f mW" $absent_count [expr {$absent * 1e3}]]
say [format "power placed: %.2f mW" [expr {$total * 1e3}]]

# Set the supplies
set supply 0.7
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Solve each rail
set bin_um 20.0
set worst_percent 0.0
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { give_up "net $net_name is not in $odb" }

    # Check the sources
    # The solver feeds the net from every node under its pins, which must be
    # the M9 straps.
    set pins 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            if {[$pin getPlacementStatus] eq "NONE"} continue
            foreach box [$pin getBoxes] {
                set pin_layer [[$box getTechLayer] getName]
                if {$pin_layer ne "M9"} { give_up "$net_name has a pin on $pin_layer, not on M9" }
                incr pins
            }
        }
    }
    if {$pins == 0} { give_up "$net_name has no placed pin on M9" }
    say "$net_name: $pins M9 straps as sources"

    # Solve the grid
    set voltage_file $out_dir/$net_name.voltage.csv
    file delete -force $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file
    if {![file readable $voltage_file]} { give_up "$net_name: the solver wrote no $voltage_file" }

    # Read the drop at every cell and macro pin
    set rail [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
    set file [open $voltage_file]
    gets $file header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        give_up "$voltage_file begins with $header"
    }
    set worst -1.0
    set worst_at ""
    set bins [dict create]
    set nodes 0
    set row 1
    while {[gets $file line] >= 0} {
        incr row
        set fields [split $line ,]
        lassign [lrange $fields end-2 end] x y volts
        if {[llength $fields] < 6 || ![string is double -strict $x] || ![string is double -strict $y]
            || ![string is double -strict $volts]} {
            give_up "$voltage_file line $row cannot be read: $line"
        }
        set drop [expr {abs($rail - $volts)}]
        incr nodes
        if {$drop > $worst} {
            set worst $drop
            set worst_at [format "x %.1f, y %.1f um (%s)" $x $y [string map {\\ {}} [lindex $fields 0]]]
        }
        set bin [list [expr {int($x / $bin_um)}] [expr {int($y / $bin_um)}]]
        if {![dict exists $bins $bin] || [dict get $bins $bin] < $drop} { dict set bins $bin $drop }
    }
    close $file
    if {$nodes == 0} { give_up "$voltage_file holds no pin" }

    set percent [expr {100.0 * $worst / $supply}]
    set worst_percent [expr {max($worst_percent, $percent)}]
    say [format "%s: worst drop %.1f mV, %.2f%% of %.2f V, at %s, over %d pins" \
        $net_name [expr {$worst * 1e3}] $percent $supply $worst_at $nodes]

    # Report the worst bins
    set ranked [lsort -real -decreasing -stride 2 -index 1 $bins]
    say [format "%s: worst drop in %g um bins (lower left corner x and y in um, drop in mV)" $net_name $bin_um]
    foreach {bin drop} [lrange $ranked 0 19] {
        lassign $bin column bin_row
        say [format "  %5.0f %5.0f  %5.1f" [expr {$column * $bin_um}] [expr {$bin_row * $bin_um}] [expr {$drop * 1e3}]]
    }
    set binned [open $out_dir/$net_name.bins.csv w]
    puts $binned "x_um,y_um,worst_drop_mv"
    foreach {bin drop} $ranked {
        lassign $bin column bin_row
        puts $binned [format "%g,%g,%.2f" [expr {$column * $bin_um}] [expr {$bin_row * $bin_um}] [expr {$drop * 1e3}]]
    }
    close $binned
}

# Compare with the limit
set limit_percent 3.0
if {$worst_percent > $limit_percent} {
    say [format "worst rail %.2f%% is over the %.1f%% limit" $worst_percent $limit_percent]
} else {
    say [format "worst rail %.2f%% is within the %.1f%% limit by %.2f points" \
        $worst_percent $limit_percent [expr {$limit_percent - $worst_percent}]]
}
say "estimate only: cells added after placement, routed wires and the sign-off's own set-up are not in it"
