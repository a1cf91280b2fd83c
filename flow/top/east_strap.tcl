# One more VDD strap on M9 at the die's east end, drawn on the routed layout before the finishing stage.
# VDD's last bump column stands 30 um from the die's east edge, and the spine's last SRAM (the volume table's)
# stands east of it, so that its 3 mW reached that column only along the 0.8 um M8 straps that cross it, over
# 19.5 um: the top's drop check read 1.84% on VDD there against 1.8% (top-18b). The strap runs the die's
# height over that SRAM's middle, fed by no bump, with a via onto every VDD M8 strap that it crosses, so that
# the SRAM's current spreads over the M8 straps of the whole die height on its way west to the bump column.
# M9 carries no signal wire (routing stops at M7), so the strap changes no route. It is drawn here and not
# with the grid, because drawn with the grid it moved the placement of the same netlist, and that build's
# clock tree reached 627 ps at its latest spine sink against 590 ps (top-19).
# Reads DB, writes OUT; fails unless the strap keeps its spacing to every other M9 shape.
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set strap_width [expr {round(3.2 * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]

# the SRAM whose east edge lies farthest east
set east_sram ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [$master getName] eq "vmap_slice"} {
        continue
    }
    if {$east_sram eq "" || [[$inst getBBox] xMax] > [[$east_sram getBBox] xMax]} {
        set east_sram $inst
    }
}
if {$east_sram eq ""} {
    error "east_strap.tcl: no SRAM found"
}
set box [$east_sram getBBox]
set centre [expr {([$box xMin] + [$box xMax]) / 2}]
set x1 [expr {$centre - $strap_width / 2}]
set x2 [expr {$x1 + $strap_width}]

# every other M9 shape must stay clear of the strap
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m9} {
                continue
            }
            if {[$shape xMax] > $x1 - $clearance && [$shape xMin] < $x2 + $clearance} {
                error [format "east_strap.tcl: the %s M9 shape at x %.3f to %.3f um lies within 2 um of the strap" \
                    [$net getName] [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
            }
        }
    }
}

# the via that the grid puts between VDD's M8 and M9 straps
set vdd [$block findNet VDD]
set via ""
set swire ""
set m8_straps {}
foreach wire [$vdd getSWires] {
    set swire $wire
    foreach shape [$wire getWires] {
        if {[$shape isVia]} {
            if {$via eq "" && [$shape getBlockVia] ne "NULL" && [string match -nocase "via8_9*" [[$shape getBlockVia] getName]]} {
                set via [$shape getBlockVia]
            }
            continue
        }
        if {[$shape getTechLayer] eq $m8 && [$shape getDX] > [$shape getDY] \
                && [$shape xMin] <= $x1 && [$shape xMax] >= $x2} {
            lappend m8_straps [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
    }
}
if {$via eq "" || $swire eq "" || [llength $m8_straps] == 0} {
    error "east_strap.tcl: no VDD via from M8 to M9 or no VDD M8 strap across x [expr {$centre / double($dbu)}] um"
}
odb::dbSBox_create $swire $m9 $x1 [$die yMin] $x2 [$die yMax] STRIPE
set m8_straps [lsort -integer -unique $m8_straps]
foreach y $m8_straps {
    odb::dbSBox_create $swire $via $centre $y STRIPE
}
puts [format "east_strap.tcl: VDD strap on M9 at x = %.3f um over %s, %d vias onto VDD's M8 straps" \
    [expr {$centre / double($dbu)}] [$east_sram getName] [llength $m8_straps]]
write_db $::env(OUT)
