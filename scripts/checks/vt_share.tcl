source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
set limit $::env(SLVT_MAX_PCT)
set pattern $::env(SLVT_CELLS)

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[master_class $master] ne "cell"} {
        continue
    }
    incr cells
    if {[string match $pattern [$master getName]]} {
        incr slvt
    }
}

set failures {}
if {$cells == 0} {
    lappend failures "no standard cells in [$block getName]"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "%s: %d of %d cells are SLVT (%s), %.2f%%, at most %s%%" \
        [$block getName] $slvt $cells $pattern $share $limit]
    if {$share > $limit} {
        lappend failures [format "SLVT share %.2f%% over %s%%" $share $limit]
    }
}
finish vt_share $failures
