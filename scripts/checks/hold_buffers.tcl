source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
set limit $::env(HOLD_MAX_PCT)
set patterns $::env(HOLD_BUFFERS)

# A hold buffer is an instance named as the hold repair names its insertions, on a master with one signal
# input and one signal output. A matching name on any other master means the pattern is wrong.
set failures {}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[master_class $master] ne "cell"} {
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch -- [$term getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    if {$inputs != 1 || $outputs != 1 || [string match INV* [$master getName]]} {
        lappend failures "$name matches the hold buffer names but is a [$master getName]"
        continue
    }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
}

if {$cell_area == 0.0} {
    lappend failures "no standard cells in [$block getName]"
} else {
    set share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "%s: %d hold buffers (%s), %.1f of %.1f um2 of cell area, %.2f%%, under %s%%" \
        [$block getName] $hold_count [join $patterns " "] $hold_area $cell_area $share $limit]
    dict for {master count} $hold_masters {
        puts "  $master $count"
    }
    if {$share >= $limit} {
        lappend failures [format "hold buffers take %.2f%% of cell area, limit under %s%%" $share $limit]
    }
}
finish hold_buffers $failures
