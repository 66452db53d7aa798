# Hand-off view read-back

set design carronade_ta
set failures 0

proc say {message} {
    puts "handoff_check: $message"
}

proc report {ok item detail} {
    if {!$ok} { incr ::failures }
    say [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

proc stop {message} {
    say "FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
    return $::env($name)
}

proc view {name} {
    set file [file join [setting HANDOFF_DIR] $name]
    if {![file isfile $file] || [file size $file] == 0} { stop "$name is missing or empty" }
    return $file
}

# Read the RTL's ports
# The file holds one bit a line, name and direction, as the RTL elaboration
# wrote it.
set expected [dict create]
set channel [open [setting HANDOFF_PORTS]]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (input|output|inout)$} $line -> name direction]} {
        close $channel
        stop "unparsed line in the port list: $line"
    }
    dict set expected $name $direction
}
close $channel
if {![dict size $expected]} { stop "the port list is empty" }

# Compare a view's pins with the RTL's ports
# Supply pins are held apart: the LEF and the supply netlist must carry VDD
# and VSS, and the other views none.
proc compare {item actual supplies} {
    set missing {}
    set flipped {}
    set extra {}
    set found_supplies {}
    dict for {name direction} $::expected {
        if {![dict exists $actual $name]} {
            lappend missing $name
        } elseif {[dict get $actual $name] ne $direction} {
            lappend flipped "$name [dict get $actual $name]"
        }
    }
    dict for {name direction} $actual {
        if {[dict exists $::expected $name]} continue
        if {$name in {VDD VSS}} {
            lappend found_supplies $name
        } else {
            lappend extra $name
        }
    }
    set detail [format "%d signal pins against %d ports, %d missing, %d with another direction, %d extra" \
        [expr {[dict size $actual] - [llength $found_supplies]}] [dict size $::expected] \
        [llength $missing] [llength $flipped] [llength $extra]]
    report [expr {![llength $missing] && ![llength $flipped] && ![llength $extra]}] "$item pins" $detail
    foreach {label names} [list missing $missing "other direction" $flipped extra $extra] {
        if {[llength $names]} { say "       $label: [join [lrange $names 0 7] {, }][expr {[llength $names] > 8 ? { ...} : {}}]" }
    }
    set found_supplies [lsort $found_supplies]
    report [expr {$found_supplies eq $supplies}] "$item supply pins" \
        "[expr {[llength $found_supplies] ? [join $found_supplies {, }] : {none}}], expected [expr {[llength $supplies] ? [join $supplies {, }] : {none}}]"
}

proc io_direction {type} {
    return [dict get {INPUT input OUTPUT output INOUT inout} $type]
}

set step [setting HANDOFF_CHECK_STEP]
say "step $step, [dict size $expected] port bits in the RTL"

switch $step {
    abstract {
        # Read the database for the die
        read_db [setting HANDOFF_ODB]
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set die_width [expr {double([$die dx]) / $dbu}]
        set die_height [expr {double([$die dy]) / $dbu}]
        say [format "die %.3f x %.3f um in [file tail [setting HANDOFF_ODB]]" $die_width $die_height]

        # Read the LEF back
        set lef [view $design.lef]
        read_lef $lef
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} { stop "[file tail $lef] defines no macro $design" }
        set actual [dict create]
        foreach term [$master getMTerms] {
            dict set actual [$term getName] [io_direction [$term getIoType]]
        }
        compare LEF $actual {VDD VSS}
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        report [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] "LEF size" \
            [format "%.3f x %.3f um against the die %.3f x %.3f um" $width $height $die_width $die_height]

        # Check the LEF's layers
        set signal_layers {}
        set supply_layers {}
        foreach term [$master getMTerms] {
            set layers {}
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
            }
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supply_layers {*}$layers
            } else {
                lappend signal_layers {*}$layers
            }
        }
        set signal_layers [lsort -unique $signal_layers]
        set supply_layers [lsort -unique $supply_layers]
        report [expr {$signal_layers eq {M4 M6}}] "LEF signal pin layers" [join $signal_layers {, }]
        report [expr {$supply_layers eq {M9}}] "LEF supply pin layers" [join $supply_layers {, }]
        set obstructions {}
        foreach box [$master getObstructions] {
            dict lappend obstructions [[$box getTechLayer] getName] $box
        }
        set covered {}
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {![dict exists $obstructions $layer]} continue
            foreach box [dict get $obstructions $layer] {
                if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
                    lappend covered $layer
                    break
                }
            }
        }
        set layers [lsort [dict keys $obstructions]]
        report [expr {[llength $covered] == 7 && [lsort [lrange $layers 0 end]] eq {M1 M2 M3 M4 M5 M6 M7 M8}}] "LEF obstructions" \
            "on [join $layers {, }], the whole die on [llength $covered] of M1 to M7"

        # Read each Liberty back
        set insertions [dict create]
        foreach corner {slow typical fast} {
            set file [view ${design}_$corner.lib]
            set library [read_liberty $file]
            set cell [get_lib_cells -quiet ${design}_$corner/$design]
            if {![llength $cell]} {
                report 0 "Liberty $corner" "[file tail $file] has no cell $design in library ${design}_$corner"
                continue
            }
            set actual [dict create]
            foreach pin [get_lib_pins -of_objects $cell] {
                set name [get_full_name $pin]
                set name [string range $name [expr {[string last / $name] + 1}] end]
                set direction [get_property $pin direction]
                if {[dict exists $::expected $name] || $name in {VDD VSS}} {
                    dict set actual $name $direction
                } elseif {![regexp {\[} $name] && [llength [get_lib_pins -quiet ${design}_$corner/$design/$name\[*\]]]} {
                    # a bus, whose bits are listed on their own
                } else {
                    dict set actual $name $direction
                }
            }
            compare "Liberty $corner" $actual {}

            # Keep the corner's clock insertion
            set channel [open $file]
            set text [read $channel]
            close $channel
            if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*values\("([\d.]+)"\)} $text -> insertion] &&
                [regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage]} {
                dict set insertions $corner [list $voltage $insertion]
            }
        }

        # Check that each view holds its own corner
        # With several corners loaded, write_timing_model once gave the fast
        # view the slow corner's delays, so the clock insertion must fall from
        # slow to fast as the voltage rises.
        set ordered [expr {[dict size $insertions] == 3}]
        if {$ordered} {
            lassign [dict get $insertions slow] slow_voltage slow_insertion
            lassign [dict get $insertions typical] typical_voltage typical_insertion
            lassign [dict get $insertions fast] fast_voltage fast_insertion
            set ordered [expr {$slow_voltage < $typical_voltage && $typical_voltage < $fast_voltage &&
                $slow_insertion > $typical_insertion && $typical_insertion > $fast_insertion}]
        }
        report $ordered "Liberty corners" \
            [join [lmap {corner values} $insertions {format "%s %s V %s ps" $corner {*}$values}] ", "]
    }
    netlist -
    supply_netlist {
        # Read the netlist back on the kit's cells
        foreach file [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
            read_lef $file
        }
        if {$step eq "netlist"} {
            foreach file [setting SLOW_LIB_FILES] {
                read_liberty $file
            }
        }
        set file [view [expr {$step eq "netlist" ? "$design.v" : "${design}_pg.v"}]]
        read_verilog $file
        link_design $design
        set block [ord::get_db_block]
        set actual [dict create]
        foreach term [$block getBTerms] {
            dict set actual [$term getName] [io_direction [$term getIoType]]
        }
        say "[file tail $file]: [llength [$block getInsts]] instances"
        compare [expr {$step eq "netlist" ? "netlist" : "supply netlist"}] $actual \
            [expr {$step eq "netlist" ? {} : {VDD VSS}}]
        if {$step eq "netlist"} {
            # Read the SPEF onto the netlist
            # Drivers without loads, such as the unread inputs and the tree's
            # dummy loads, have no parasitics. Every other driver must have them.
            read_spef [view $design.spef]
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set annotation [sta::redirect_string_end]
            if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
                ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
                stop "unparsed annotation report: [string range $annotation 0 200]"
            }
            set loaded {}
            foreach line [split $annotation \n] {
                set name [string trim $line]
                if {$name eq "" || [string match Found* $name]} continue
                if {[string first / $name] >= 0} {
                    set driver [get_pins -quiet $name]
                    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : {}}]
                } else {
                    # a port's net carries the port's name
                    set driver [get_ports -quiet $name]
                    set net [get_nets -quiet $name]
                }
                if {![llength $driver] || ([llength $net] &&
                    [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
                    lappend loaded $name
                }
            }
            report [expr {![llength $loaded] && $partial == 0}] "SPEF annotation" \
                "$unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"
            if {[llength $loaded]} { say "       with loads: [join [lrange $loaded 0 7] {, }]" }

            # Read the constraints of each mode
            foreach {mode clock} {func core_clk shift scan_clk} {
                set failed [catch {read_sdc [view ${design}_$mode.sdc]} message]
                set clocks [lsort [lmap object [all_clocks] {get_full_name $object}]]
                report [expr {!$failed && $clock in $clocks}] "SDC $mode" \
                    [expr {$failed ? "cannot be read: $message" : "read, clocks [join $clocks {, }]"}]
            }
        }
    }
    default {
        stop "unknown step $step"
    }
}

if {$failures} {
    say "step $step FAILED on $failures items"
    exit 1
}
say "step $step passed"
