# Before global placement

# Hold the port registers to their edges
source [file join $::env(PROJECT_ROOT) flow port_registers.tcl]

# Hold the write control to column C's gap
source [file join $::env(PROJECT_ROOT) flow write_region.tcl]

# Hold column C's access logic beside its banks' pin edges
source [file join $::env(PROJECT_ROOT) flow access_region.tcl]
