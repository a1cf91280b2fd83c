source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
set limit $::env(CHANNEL_MAX_UM)
set partition $::env(PARTITION)

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    set box [$inst getBBox]
    dict set slices [$inst getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlap {low_a high_a low_b high_b} {
    return [expr {min($high_a, $high_b) - max($low_a, $low_b) > 0}]
}

# Channels are the gaps between slices side by side in a row, and between a slice and a die edge with no other
# slice in between. Slices above one another face the spine, which holds the top's own logic, so that gap is
# left to the floorplan check.
set failures {}
if {[dict size $slices] == 0} {
    lappend failures "no instance of $partition in [$block getName]"
}
set measured 0
lassign $die_box die_left die_bottom die_right die_top
dict for {name box} $slices {
    lassign $box left bottom right top
    set east_gap [expr {$die_right - $right}]
    set east_neighbour "die edge"
    set west_gap [expr {$left - $die_left}]
    set west_neighbour "die edge"
    set north_edge 1
    set south_edge 1
    dict for {other other_box} $slices {
        if {$other eq $name} {
            continue
        }
        lassign $other_box other_left other_bottom other_right other_top
        if {[overlap $bottom $top $other_bottom $other_top]} {
            if {$other_left >= $left && $other_left - $right < $east_gap} {
                set east_gap [expr {$other_left - $right}]
                set east_neighbour $other
            }
            if {$other_right <= $right && $left - $other_right < $west_gap} {
                set west_gap [expr {$left - $other_right}]
                set west_neighbour $other
            }
        }
        if {[overlap $left $right $other_left $other_right]} {
            if {$other_bottom >= $bottom} {
                set north_edge 0
            }
            if {$other_top <= $top} {
                set south_edge 0
            }
        }
    }
    set gaps [list east $east_gap $east_neighbour west $west_gap $west_neighbour]
    if {$north_edge} {
        lappend gaps north [expr {$die_top - $top}] "die edge"
    }
    if {$south_edge} {
        lappend gaps south [expr {$bottom - $die_bottom}] "die edge"
    }
    foreach {side width neighbour} $gaps {
        if {$neighbour ne "die edge" && $side eq "west"} {
            continue
        }
        incr measured
        puts [format "%-9s %-5s %7.3f um to %s" $name $side $width $neighbour]
        if {$width < 0 || $width > $limit} {
            lappend failures [format "%s %s channel %.3f um to %s, limit 0 to %s um" $name $side $width $neighbour $limit]
        }
    }
}
puts "$measured channels, at most $limit um"
finish channels $failures
