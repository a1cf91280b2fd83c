# The shift inputs wait on one tie net until the chains are stitched. Timing-driven placement and repair
# would otherwise give each of them a tie cell of its own, 12,000 in all.
set tie [[ord::get_db_block] findNet [expr {[info exists ::env(SCAN_TIE)] ? $::env(SCAN_TIE) : "scan_tie"}]]
if {$tie ne "NULL"} {
    $tie setDoNotTouch 1
}
