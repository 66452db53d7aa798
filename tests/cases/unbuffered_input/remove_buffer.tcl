# Unbuffered input

# Find an input whose port buffer drives no other buffer, remove that buffer
# and drive its loads from the port.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set chosen ""
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
    set only_logic 1
    foreach load [[[$buffer getFirstOutput] getNet] getITerms] {
        if {[$load getInst] ne $buffer && [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} { set only_logic 0 }
    }
    if {$only_logic} {
        set chosen $bterm
        break
    }
}
if {$chosen eq ""} {
    error "unbuffered_input: no input with a buffer that drives logic directly"
}
set port_net [$chosen getNet]
set output [[$buffer getFirstOutput] getNet]
puts "unbuffered_input: removing [$buffer getName] ([[$buffer getMaster] getName]) of [$chosen getName]"

# Move the loads onto the port net
set loads {}
foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} { lappend loads $load }
}
odb::dbInst_destroy $buffer
foreach load $loads {
    $load disconnect
    $load connect $port_net
}
odb::dbNet_destroy $output
puts "unbuffered_input: [$chosen getName] now drives [llength $loads] pins"
write_db $::env(BAD_ODB)
