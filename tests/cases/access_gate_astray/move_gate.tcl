# Column C write merge gate in channel AB

# Move the write merge gate of bit 132 of thread 5's odd bank, the gate that
# its read data reaches past any buffers and whose output goes back to the
# bank, to x 86.7 y 201.2 um, where run r28 placed a gate on that read data.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chosen ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {g_thread\W*5\W+u_bank_odd} [$inst getName]]} continue
    set bank $inst
    set nets [list [[$inst findITerm {rd_out[132]}] getNet]]
    for {set step 0} {$step < 20 && $chosen eq "" && [llength $nets]} {incr step} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                set master [$cell getMaster]
                if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} continue
                set outputs [lmap other [$cell getITerms] { expr {[$other isOutputSignal] ? [$other getNet] : [continue]} }]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    lappend next {*}$outputs
                    continue
                }
                # The merge gate's output reaches the same bank's write data
                set reach $outputs
                for {set hop 0} {$hop < 10 && $chosen eq "" && [llength $reach]} {incr hop} {
                    set further {}
                    foreach out $reach {
                        foreach load [$out getITerms] {
                            set target [$load getInst]
                            if {$target eq $bank} { set chosen $cell }
                            if {[$load isInputSignal] && [regexp {^(BUF|INV|HB)} [[$target getMaster] getName]]} {
                                lappend further {*}[lmap other [$target getITerms] { expr {[$other isOutputSignal] ? [$other getNet] : [continue]} }]
                            }
                        }
                    }
                    set reach $further
                }
            }
        }
        set nets $next
    }
}
if {$chosen eq ""} { error "access_gate_astray: no write merge gate on bit 132 of thread 5's odd bank" }
$chosen setLocation [expr {round(86.7 * $dbu)}] [expr {round(201.2 * $dbu)}]
puts "access_gate_astray: moved [$chosen getName] ([[$chosen getMaster] getName]) to x 86.7 y 201.2 um"
write_db $::env(BAD_ODB)
