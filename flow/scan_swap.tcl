# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.
# The masters differ in pin count, so swapMaster refuses them and each flop is
# made again under its own name. The reset synchroniser keeps its plain flops,
# so that no chain runs through it.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the reset synchroniser
# Its flops are found by name, and by tracing rst_n through buffers and
# inverters, stage by stage, in case the name has changed.
proc flops_fed_by {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
            }
        }
        set nets $next
    }
    return $found
}
set excluded [dict create]
foreach inst [$block getInsts] {
    if {[regexp {reset_sync} [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
        dict set excluded [$inst getName] name
    }
}
set stage [flops_fed_by [[$block findBTerm rst_n] getNet]]
for {set depth 1} {$depth <= 2} {incr depth} {
    set next {}
    foreach inst $stage {
        dict set excluded [$inst getName] "stage $depth"
        lappend next {*}[flops_fed_by [[$inst findITerm QN] getNet]]
    }
    set stage $next
}
dict for {name reason} $excluded {
    puts "scan_swap: keeping $name ($reason)"
}

# Swap the flops
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[dict exists $excluded $name]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops swapped, [dict size $excluded] kept"
