# After the grid: in the gap of each facing macro pair, every point of the rows between the macros (from 1 um
# off each macro's edge, over the height that both macros span) must lie within 3 um of an M5 strap of each
# supply net that has vias down to the rails there (pdn_gaps.tcl says why). Fails the stage otherwise.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set boxes [lsort -real -index 0 $boxes]
if {[llength $boxes] == 0 || [llength $boxes] % 2} {
    error "pdn_check.tcl: expected macros in facing pairs, found [llength $boxes]"
}
foreach {west_box east_box} $boxes {
    set west [expr {[lindex $west_box 1] + 1.0}]
    set east [expr {[lindex $east_box 0] - 1.0}]
    set bottom [expr {max([lindex $west_box 2], [lindex $east_box 2])}]
    set top [expr {min([lindex $west_box 3], [lindex $east_box 3])}]
    foreach net_name {VDD VSS} {
        set straps {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    continue
                }
                if {[$box getTechVia] ne "NULL"} {
                    set via_name [[$box getTechVia] getName]
                } elseif {[$box getBlockVia] ne "NULL"} {
                    set via_name [[$box getBlockVia] getName]
                } else {
                    continue
                }
                if {![string match -nocase "*VIA45*" $via_name]} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$x > $west - 1.0 && $x < $east + 1.0 && $y > $bottom && $y < $top} {
                    dict set straps [format %.3f $x] 1
                }
            }
        }
        set xs [lsort -real [dict keys $straps]]
        if {[llength $xs] == 0} {
            error [format "pdn_check.tcl: the gap from %.3f to %.3f um has no %s strap with vias" $west $east $net_name]
        }
        set farthest [expr {max([lindex $xs 0] - $west, $east - [lindex $xs end])}]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set farthest [expr {max($farthest, ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / 2)}]
        }
        if {$farthest > 3.0} {
            error [format "pdn_check.tcl: the rows from %.3f to %.3f um lie up to %.2f um from a %s strap with vias (straps at %s)" \
                $west $east $farthest $net_name $xs]
        }
        puts [format "pdn_check.tcl: rows from %.3f to %.3f um: %s straps with vias at %s, farthest row point %.2f um" \
            $west $east $net_name $xs $farthest]
    }
}
