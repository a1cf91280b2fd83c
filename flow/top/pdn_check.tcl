# After the grid: every bump column (VSS from the first column's offset, VDD half a pitch east of it, both
# every bump pitch across the die) must stand within 0.1 um of the centre line of an M9 strap of its own net,
# since the bumps of the sign-off configuration are fed there (pdn.tcl says why). Fails the stage otherwise.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach {net_name first} $::top_bump_columns {
    set centres {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    for {set x $first} {$x < $die_right} {set x [expr {$x + $::top_bump_pitch}]} {
        set nearest ""
        foreach centre $centres {
            if {$nearest eq "" || abs($centre - $x) < abs($nearest - $x)} {
                set nearest $centre
            }
        }
        if {$nearest eq "" || abs($nearest - $x) > 0.1} {
            error [format "pdn_check.tcl: the %s bump column at x = %.3f um has no M9 strap of its net centred on it (nearest %s)" \
                $net_name $x $nearest]
        }
    }
    puts [format "pdn_check.tcl: every %s bump column from x = %.1f um stands on an M9 strap's centre" $net_name $first]
}
