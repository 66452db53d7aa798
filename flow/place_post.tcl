# After global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Release the port bands
# They only steer the global placer. Legalisation and repair then treat the
# bands as ordinary rows, so repair buffers may go there.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Put back the hard blockages that flow/write_region.tcl took off
foreach box $::hard_blockages {
    odb::dbBlockage_create $block {*}$box
}
puts "place_post: [llength $::hard_blockages] hard blockages put back"

# Move port buffers to their pins
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$pin xMin] <= [$core xMin] ? [$core xMin] : [$core xMax] - $width}]
    $inst setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr moved
}
puts "place_post: $moved port buffers moved to their pins"

# Stitch the scan chains
source [file join $::env(PROJECT_ROOT) flow scan_stitch.tcl]
