# the top's grid with one M8 strap in five, about the 50 um bump pitch
read_db $::env(DB)
set block [ord::get_db_block]
set removed 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend straps [list [expr {[$box yMin] + [$box yMax]}] $box]
            }
        }
    }
    set rows [lsort -integer -unique [lmap strap $straps {lindex $strap 0}]]
    set gone {}
    foreach strap $straps {
        lassign $strap row box
        if {[lsearch -exact -integer -sorted $rows $row] % 5 != 0} {
            lappend gone [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
            incr removed
        }
    }

    # the die-edge pin shapes of a removed strap go with it
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set index [lsearch -exact -integer -sorted $rows [expr {[$box yMin] + [$box yMax]}]]
                if {[[$box getTechLayer] getName] eq "M8" && $index > 0 && $index % 5 != 0} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }

    # vias to M8 inside a removed strap would be left floating
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
                continue
            }
            if {[[$via getTopLayer] getName] ne "M8" && [[$via getBottomLayer] getName] ne "M8"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach area $gone {
                lassign $area left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "removed $removed M8 shapes"
write_db $::env(OUT)
