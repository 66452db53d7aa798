# Column C read data gate in channel AB

# Move the gate that read data bit 132 of thread 5's odd bank reaches, past
# any buffers, to where run r28 placed that bit's thread multiplexer gate.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chosen ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {g_thread\W*5\W+u_bank_odd} [$inst getName]]} continue
    set net [[$inst findITerm {rd_out[132]}] getNet]
    for {set step 0} {$step < 20 && $chosen eq "" && $net ne "NULL"} {incr step} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set master [$cell getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} continue
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach other [$cell getITerms] {
                    if {[$other isOutputSignal]} { set next [$other getNet] }
                }
            } elseif {[regexp {^(AO|OA|AND|OR|NAND|NOR)} [$master getName]]} {
                set chosen $cell
            }
        }
        set net $next
    }
}
if {$chosen eq ""} { error "access_gate_astray: no gate reached from rd_out\[132\] of thread 5's odd bank" }
$chosen setLocation [expr {round(86.7 * $dbu)}] [expr {round(201.2 * $dbu)}]
puts "access_gate_astray: moved [$chosen getName] ([[$chosen getMaster] getName]) to x 86.7 y 201.2 um"
write_db $::env(BAD_ODB)
