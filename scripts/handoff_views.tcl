# Hand-off views

set design carronade_ta

proc say {message} {
    puts "handoff_views: $message"
}

proc fail {message} {
    puts "handoff_views: ERROR: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc given {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

proc check_view {file} {
    if {![file isfile $file] || [file size $file] == 0} { fail "[file tail $file] is missing or empty" }
    say [format "wrote %s (%d bytes)" [file tail $file] [file size $file]]
}

# Read the inputs
# The ORFS run target starts the session in the flow's own folder, so every
# path is taken as given and must be absolute.
set step [setting HANDOFF_STEP]
set odb [setting HANDOFF_ODB]
set dir [setting HANDOFF_DIR]
foreach path [list $odb $dir] {
    if {[file pathtype $path] ne "absolute"} { fail "$path is not an absolute path" }
}
if {![file isfile $odb] || [file size $odb] == 0} { fail "no database at $odb" }
if {![file isdirectory $dir]} { fail "no output folder at $dir" }
set estimate [expr {[given HANDOFF_ESTIMATE] && $::env(HANDOFF_ESTIMATE) eq "1"}]

say "step $step on $odb"
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $design} { fail "the database holds [$block getName], not $design" }

# Check the routing
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed && !$estimate} {
    fail "the database has no routing (set HANDOFF_ESTIMATE=1 to build test views from placement estimates)"
}

# Find the parasitics
# The platform's RC rules hold one extraction corner, so one SPEF serves every
# library corner. A given SPEF is copied into the output folder and read from
# there. Without one, the routed database is extracted, and an unrouted one
# (test only) is timed from placement estimates, which are also written out as
# its SPEF.
set spef [file join $dir $design.spef]
set estimated [expr {$estimate && ![given HANDOFF_SPEF]}]

# Each library corner reads its own standard cells and the macro's one view.
proc read_libraries {corner args} {
    set name [dict get {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} $corner]
    if {![given $name]} { fail "$name is not set, so run the script through the ORFS run target" }
    set files $::env($name)
    if {$corner eq "typical"} { lappend files {*}[setting ADDITIONAL_LIBS] }
    foreach file $files {
        read_liberty {*}$args $file
    }
}

proc read_parasitics {args} {
    if {$::estimated} {
        source [setting LAYER_PARASITICS_FILE]
        if {[file exists $::spef]} {
            estimate_parasitics -placement
        } else {
            estimate_parasitics -placement -spef_file $::spef
            check_view $::spef
        }
        say "parasitics from placement estimates"
        return
    }
    foreach corner $args {
        read_spef -corner $corner $::spef
        say "read [file tail $::spef] for the $corner corner"
    }
    if {![llength $args]} {
        read_spef $::spef
        say "read [file tail $::spef]"
    }
}

# Tell an ideal clock from a built tree
# Before tree synthesis the clock port drives every register itself, so the
# clocks stay ideal. After it, the port drives the root buffers only.
proc clock_tree_built {} {
    set clock [$::block findBTerm clk]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { fail "the database has no clock port clk" }
    set sinks [llength [[$clock getNet] getITerms]]
    set built [expr {$sinks < 100}]
    say "clk drives $sinks pins, clocks [expr {$built ? {propagated} : {ideal}}]"
    return $built
}

# Read the constraints
# The flow exports SCAN_EN_FREE, which leaves scan_en free in the functional
# SDC. It is cleared here so that the views hold scan_en low. With
# drop_environment, set_driving_cell and set_load are skipped while the file
# is read. Neither set_drive nor set_input_transition overrides a driving
# cell, and write_timing_model would count the clock port's driver into every
# arc. A load that is present when the parasitics are reduced stays in the
# model's clock-to-output delays.
proc read_constraints {file drop_environment} {
    unset -nocomplain ::env(SCAN_EN_FREE)
    set ::clock_tree_built [clock_tree_built]
    if {$drop_environment} {
        rename ::set_driving_cell ::handoff_set_driving_cell
        rename ::set_load ::handoff_set_load
        proc ::set_driving_cell {args} { incr ::dropped }
        proc ::set_load {args} { incr ::dropped }
    }
    set ::dropped 0
    set failed [catch {read_sdc $file} message]
    if {$drop_environment} {
        rename ::set_driving_cell {}
        rename ::set_load {}
        rename ::handoff_set_driving_cell ::set_driving_cell
        rename ::handoff_set_load ::set_load
        say "read [file tail $file] without its $::dropped driving cell and load commands"
    } else {
        say "read [file tail $file]"
    }
    if {$failed} { fail "cannot read $file: $message" }
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Finish the timing model
# write_timing_model lists VDD and VSS as signal inputs and gives the cell
# area of the instances. They are written as supply pins at the corner's
# voltage, and the area as the die's, which is what the parent places.
proc finish_model {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([\d.]+)\s*;} $text -> voltage]} { fail "[file tail $file] has no nom_voltage" }
    set text [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n"]
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set pattern "\n(\\s*)pin\\(\"$supply\"\\) \\{\[^\}\]*\\}"
        set group "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}"
        if {![regsub $pattern $text $group text]} { fail "[file tail $file] has no pin $supply" }
    }
    set die [$::block getDieArea]
    set area [format %.3f [expr {double([$die dx]) * [$die dy] / [$::block getDbUnitsPerMicron] ** 2}]]
    if {![regsub {(\n\s*area\s*:\s*)[\d.]+} $text "\\1$area" text]} { fail "[file tail $file] has no area" }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    say "supply pins VDD and VSS at $voltage V, area $area um2"
}

# Read the model's clock arcs
# Returns {port {capacitance value rise {index values} fall {index values}}}
# for every output with a rising_edge arc from clk.
proc model_clock_arcs {file} {
    set arcs [dict create]
    set channel [open $file]
    set pin ""
    set capacitance 0.0
    set related ""
    set type ""
    set table ""
    set index ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set capacitance 0.0
        } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE+]+)} $line -> value]} {
            set capacitance $value
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set table $edge
        } elseif {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
            if {$related eq "clk" && $type eq "rising_edge"} {
                dict set arcs $pin capacitance $capacitance
                dict set arcs $pin $table [list $index [split [string map {" " ""} $values] ,]]
            }
            set table ""
        }
    }
    close $channel
    return $arcs
}

# Look up a load table as the timer does
proc table_delay {index values load} {
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} { incr segment }
    set load1 [lindex $index $segment]
    set load2 [lindex $index [expr {$segment + 1}]]
    set delay1 [lindex $values $segment]
    set delay2 [lindex $values [expr {$segment + 1}]]
    return [expr {$delay1 + ($load - $load1) * ($delay2 - $delay1) / ($load2 - $load1)}]
}

# Compare the model with the database
# A parent counts the model pin's capacitance, which is the block's own wire
# on that port, into the load. At that load and with no load outside, the
# model's delay must equal the latest arrival at the port with the derates
# removed, as write_timing_model leaves them out.
proc check_model {file} {
    set tolerance 1.0
    set arcs [model_clock_arcs $file]
    if {![dict size $arcs]} { fail "[file tail $file] has no clock-to-output arcs" }
    unset_timing_derate
    set worst 0.0
    set worst_port ""
    set compared 0
    set missing {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![dict exists $arcs $name]} {
            lappend missing $name
            continue
        }
        set capacitance [dict get $arcs $name capacitance]
        foreach edge {rise fall} {
            if {![dict exists $arcs $name $edge]} continue
            set model [table_delay {*}[dict get $arcs $name $edge] $capacitance]
            set path [find_timing_paths -${edge}_to $port -path_delay max]
            if {![llength $path]} { fail "no $edge path to $name in the database" }
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set difference [expr {$model - $arrival}]
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_port "$name $edge"
            }
            incr compared
        }
    }
    say [format "%d clock-to-output delays checked against the database, worst difference %.2f ps (%s)" \
        $compared $worst $worst_port]
    if {[llength $missing]} {
        say "[llength $missing] outputs have no clock arc: [lrange $missing 0 11][expr {[llength $missing] > 12 ? { ...} : {}}]"
    }
    if {abs($worst) > $tolerance} { fail "the model differs from the database by more than $tolerance ps" }
}

# Replace the obstructions
# write_abstract_lef also blocks M8, M9 and the implant layers over the whole
# die, which hides the M9 supply pins from the parent's grid. The signal
# layers M1 to M7 are blocked over the whole die instead, M8 only where the
# block's own straps run, and M9 is left to the supply pins.
proc format_um {value} {
    return [string trimright [string trimright [format %.4f [expr {double($value) / [$::block getDbUnitsPerMicron]}]] 0] .]
}

proc write_obstructions {draft file} {
    set channel [open $draft]
    set text [read $channel]
    close $channel
    if {![regexp -indices -lineanchor {^\s*OBS\s*$.*?^\s*END\s*$\n} $text range]} { fail "[file tail $draft] has no obstructions" }

    set die [$::block getDieArea]
    set rectangle "[format_um [$die xMin]] [format_um [$die yMin]] [format_um [$die xMax]] [format_um [$die yMax]]"
    set lines [list "  OBS"]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend lines "    LAYER $layer ;" "      RECT  $rectangle ;"
    }

    # Collect the supply straps on M8
    set straps {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                lappend straps "      RECT  [format_um [$box xMin]] [format_um [$box yMin]] [format_um [$box xMax]] [format_um [$box yMax]] ;"
            }
        }
    }
    if {![llength $straps]} { fail "the database has no supply straps on M8" }
    lappend lines "    LAYER M8 ;" {*}[lsort -unique $straps] "  END"
    say "obstructions on M1 to M7 over the die, [llength [lsort -unique $straps]] M8 straps"

    set channel [open $file w]
    puts -nonewline $channel [string replace $text {*}$range "[join $lines \n]\n"]
    close $channel
}

# Check the abstract
proc check_lef {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins [dict create]
    set use ""
    set pin ""
    set obstruction {}
    set in_obstruction 0
    foreach line [split $text \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            dict set pins $pin layers {}
            dict set pins $pin use SIGNAL
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> value]} {
            dict set pins $pin use $value
        } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            dict set pins $pin layers [lsort -unique [concat [dict get $pins $pin layers] $layer]]
        } elseif {$pin ne "" && [regexp "^\\s*END\\s+[regsub -all {\W} $pin {\\&}]\\s*$" $line]} {
            set pin ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            lappend obstruction $layer
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
    }
    set signal_layers [dict create]
    set signals 0
    foreach name [dict keys $pins] {
        set use [dict get $pins $name use]
        set layers [dict get $pins $name layers]
        if {$use in {POWER GROUND}} {
            say "supply pin $name ($use) on [join $layers {, }]"
            if {$layers ne "M9"} { fail "supply pin $name is on [join $layers {, }], not on M9 alone" }
        } else {
            incr signals
            foreach layer $layers { dict incr signal_layers $layer }
        }
    }
    set expected 0
    foreach term [$::block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr expected }
    }
    set summary {}
    dict for {layer count} $signal_layers { lappend summary "$layer $count" }
    say "$signals signal pins in the LEF ([join $summary {, }]), $expected in the database"
    if {$signals != $expected} { fail "the LEF has $signals signal pins, the database $expected" }
    foreach layer [dict keys $signal_layers] {
        if {$layer ni {M4 M6}} { fail "signal pins on $layer, where only M4 and M6 carry pins" }
    }
    foreach supply {VDD VSS} {
        if {![dict exists $pins $supply]} { fail "the LEF has no $supply pin" }
    }
    set obstruction [lsort -unique $obstruction]
    say "obstructions on [join $obstruction {, }]"
    if {$obstruction ne [lsort {M1 M2 M3 M4 M5 M6 M7 M8}]} { fail "the LEF has obstructions on [join $obstruction {, }], not on M1 to M8" }
    set die [$::block getDieArea]
    set dbu [$::block getDbUnitsPerMicron]
    if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]} { fail "the LEF has no SIZE" }
    set die_width [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    say [format "size %.3f by %.3f um, die %.3f by %.3f um" $width $height $die_width $die_height]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} { fail "the LEF size is not the die size" }
}

switch $step {
    layout {
        # Write the abstract
        set lef [file join $dir $design.lef]
        write_abstract_lef -bloat_occupied_layers $lef.draft
        write_obstructions $lef.draft $lef
        file delete $lef.draft
        check_view $lef
        check_lef $lef

        # Find the physical-only cells
        # Taps, fillers and decaps have no signal pins. They are left out of
        # the logical netlist and kept in the supply netlist.
        set used [dict create]
        foreach inst [$block getInsts] {
            dict incr used [[$inst getMaster] getName]
        }
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {![dict exists $used $name] || [$master isBlock]} continue
                set signals 0
                foreach term [$master getMTerms] {
                    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
                }
                if {$signals == 0 || [$master isFiller]} {
                    lappend physical $name
                    say "physical-only: $name, [dict get $used $name] instances"
                }
            }
        }

        # Write the netlists
        set netlist [file join $dir $design.v]
        write_verilog -remove_cells $physical $netlist
        check_view $netlist
        set supply_netlist [file join $dir ${design}_pg.v]
        write_verilog -include_pwr_gnd $supply_netlist
        check_view $supply_netlist

        # Name the layer map for the GDS
        say "layer map [setting KLAYOUT_TECH_FILE]"

        # Copy or extract the parasitics
        set rules [setting RCX_RULES]
        set channel [open $rules]
        set models [regexp -all -line {^DensityModel\s} [read $channel]]
        close $channel
        if {$models != 1} { fail "[file tail $rules] holds $models extraction corners, and the views carry one SPEF" }
        if {[given HANDOFF_SPEF]} {
            set source $::env(HANDOFF_SPEF)
            if {![file isfile $source] || [file size $source] == 0} { fail "no SPEF at $source" }
            file copy -force $source $spef
            say "copied $source"
            check_view $spef
        } elseif {$estimated} {
            say "the SPEF will be written from placement estimates"
        } else {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $rules
            write_spef $spef
            # Remove the total-capacitance report that extraction leaves in
            # the session's folder, which is the flow's own.
            file delete -force [file join [pwd] $design.totCap]
            say "extracted the SPEF with $rules"
            check_view $spef
        }
    }
    slow -
    typical -
    fast {
        # Read the corner alone
        # With several corners loaded, write_timing_model gives the fast view
        # the slow corner's clock-to-output delays.
        set corner $step
        read_libraries $corner
        read_parasitics
        read_constraints [file join [setting PROJECT_ROOT] constraints ${design}_func.sdc] 1

        # Write the timing model
        set model [file join $dir ${design}_$corner.lib]
        write_timing_model -library_name ${design}_$corner -cell_name $design $model
        finish_model $model
        check_view $model
        check_model $model
    }
    func -
    shift {
        # Read both corners
        # The port budgets count from the register nearest the mean clock
        # arrival, which is chosen over both corners as in the flow.
        define_corners slow fast
        foreach corner {slow fast} {
            read_libraries $corner -corner $corner
        }
        read_parasitics slow fast
        read_constraints [file join [setting PROJECT_ROOT] constraints ${design}_$step.sdc] 0

        # Write the constraints
        set constraints [file join $dir ${design}_$step.sdc]
        write_sdc -no_timestamp $constraints
        check_view $constraints
    }
    default {
        fail "unknown step $step"
    }
}

say "step $step done"
