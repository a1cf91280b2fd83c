# Supply of the rows in the macro pairs' gaps, after the grid.
# The rows in the gap of a facing macro pair take their supply only from the M5 straps that cross the gap,
# through the via stacks that pdngen drops onto the rails where a strap crosses them. The rows stop 1 um
# short of each macro, so a strap that crosses the gap between a row's end and the macro finds no rail
# below it and gets no vias. In slice-19 the first pair's gap was left with one strap of each net, 1.7 um
# from its west macro, and its rails carried the current of the gap's rows up to 5.3 um along M1 and M2:
# the slice's worst drop lay there (0.649% on VDD against 0.6%, at a clock leaf buffer near the gap's east
# end). Each such strap here gets the rails of the gap extended on M2 to reach under it, and the same via
# stack as the gap's fed strap of its net at each rail, so that the gap is fed from both sides. The cells,
# rows and straps stay where they were. pdn_check.tcl then checks every gap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set boxes [lsort -integer -index 0 $boxes]
proc via_name {box} {
    if {[$box getTechVia] ne "NULL"} {
        return [[$box getTechVia] getName]
    }
    if {[$box getBlockVia] ne "NULL"} {
        return [[$box getBlockVia] getName]
    }
    return ""
}
set added_stacks 0
foreach {west_box east_box} $boxes {
    lassign $west_box - west bottom_a top_a
    lassign $east_box east - bottom_b top_b
    set bottom [expr {max($bottom_a, $bottom_b)}]
    set top [expr {min($top_a, $top_b)}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps {}
        set rails {}
        set stacks {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$cx <= $west || $cx >= $east || $cy <= $bottom || $cy >= $top} {
                    continue
                }
                if {[$box isVia]} {
                    if {[string match -nocase "VIA45*" [via_name $box]]} {
                        lappend stacks $cx
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails $box
                }
            }
        }
        # M5 straps that cross the gap over its full height
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                    continue
                }
                if {[$box xMin] > $west && [$box xMax] < $east && [$box yMin] <= $bottom + 2 * $dbu && [$box yMax] >= $top} {
                    lappend straps $box
                }
            }
        }
        set fed {}
        set unfed {}
        foreach strap $straps {
            set has_vias 0
            foreach x $stacks {
                if {$x >= [$strap xMin] && $x <= [$strap xMax]} {
                    set has_vias 1
                }
            }
            if {$has_vias} {
                lappend fed $strap
            } else {
                lappend unfed $strap
            }
        }
        if {[llength $unfed] == 0} {
            continue
        }
        if {[llength $fed] == 0} {
            error "pdn_gaps.tcl: no strap of $net_name with vias in the gap from [expr {$west / double($dbu)}] um"
        }
        set reference [lindex $fed 0]
        # the via stack of the fed strap at each rail, by the rail's height
        set stack_shapes {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$cx < [$reference xMin] || $cx > [$reference xMax] || $cy <= $bottom || $cy >= $top} {
                    continue
                }
                if {[$box isVia] && [regexp -nocase {^VIA(23|34|45)} [via_name $box]]} {
                    lappend stack_shapes $box
                } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M3"} {
                    lappend stack_shapes $box
                }
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach strap $unfed {
            set dx [expr {[$strap xMin] - [$reference xMin]}]
            set strap_x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            foreach rail $rails {
                if {[$rail xMax] < [$strap xMax]} {
                    odb::dbSBox_create $swire $m2 [$rail xMax] [$rail yMin] [$strap xMax] [$rail yMax] STRIPE
                } elseif {[$rail xMin] > [$strap xMin]} {
                    odb::dbSBox_create $swire $m2 [$strap xMin] [$rail yMin] [$rail xMin] [$rail yMax] STRIPE
                }
            }
            foreach shape $stack_shapes {
                if {[$shape isVia]} {
                    set cx [expr {([$shape xMin] + [$shape xMax]) / 2 + $dx}]
                    set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    if {[$shape getBlockVia] ne "NULL"} {
                        odb::dbSBox_create $swire [$shape getBlockVia] $cx $cy STRIPE
                    } else {
                        odb::dbSBox_create $swire [$shape getTechVia] $cx $cy STRIPE
                    }
                    if {[string match -nocase "VIA45*" [via_name $shape]]} {
                        incr added_stacks
                    }
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $dx}] [$shape yMin] \
                        [expr {[$shape xMax] + $dx}] [$shape yMax] DRCFILL
                }
            }
            puts [format "pdn_gaps.tcl: %s strap at %.3f um in the gap from %.3f um fed like the one at %.3f um" \
                $net_name [expr {$strap_x / double($dbu)}] [expr {$west / double($dbu)}] \
                [expr {([$reference xMin] + [$reference xMax]) / 2.0 / $dbu}]]
        }
    }
}
puts "pdn_gaps.tcl: $added_stacks via stacks added"

# every gap is then checked
source [file join [file dirname [info script]] pdn_check.tcl]
