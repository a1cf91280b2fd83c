set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find and sort the macros
set found {}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {bank[^0-9/]*([0-9])} $name -> bank]
        || ![regexp {(key|payload)[^0-9/]*([0-9])} $name -> role index]} {
        error "macros.tcl: cannot tell bank and role of $name"
    }
    dict set found $bank $role$index $inst
    incr count
}

# west to east inside a bank: payload 0-1, keys, payload 2-3
set order {payload0 payload1 key0 key1 payload2 payload3}
set banks [lsort -integer [dict keys $found]]
foreach bank $banks {
    foreach slot $order {
        if {![dict exists $found $bank $slot]} {
            error "macros.tcl: no $slot macro in bank $bank among [dict keys $found]"
        }
    }
}
if {$count == 0 || $count != 6 * [llength $banks]} {
    error "macros.tcl: expected six macros in each of banks $banks, found $count"
}

set master [[dict get $found [lindex $banks 0] key0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# gaps and spacing
# Each facing pair keeps the set gap for its compare and select logic. Pairs stand back to back, only their
# halos apart, so that no cell sits behind a macro far from its pins, and the row is centred on the south edge.
set gap $::env(SLICE_MACRO_GAP)
set between $::env(SLICE_MACRO_SPACING)
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set pairs [expr {3 * [llength $banks]}]
set row [expr {2 * $pairs * $width + $pairs * $gap + ($pairs - 1) * $between}]
set end [expr {($core_right - $core_left - $row) / 2}]
if {$end < 0} {
    error "macros.tcl: core is [expr {$core_right - $core_left}] um wide, too narrow for a row of $row um"
}
puts "macros.tcl: macro $width x $height um, gap $gap um, $between um between pairs, $end um at each end"

# The west macro of a pair is turned by 180 degrees and the east one mirrored about x, so that both face the
# gap and their read data pins sit at the north end, nearest the logic.
set x [expr {$core_left + $end}]
foreach bank $banks {
    foreach {west east} $order {
        set inst [dict get $found $bank $west]
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R180
        set x [expr {$x + $width + $gap}]
        set inst [dict get $found $bank $east]
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
        set x [expr {$x + $width + $between}]
    }
}

foreach bank $banks {
    foreach slot $order {
        set inst [dict get $found $bank $slot]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macros.tcl: %-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
