foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc judge {ok message} {
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

# utilization: cells and macros over the core
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP} && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set low $::env(UTILIZATION_MIN)
set high $::env(UTILIZATION_MAX)
judge [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% within %s to %s%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $low $high $cell_area $macro_area $core_area]

# macro row: twelve macros on the core's south edge, in facing pairs, none turned by 90 degrees
judge [expr {[llength $macros] == $::env(MACRO_COUNT)}] "[llength $macros] macros, $::env(MACRO_COUNT) expected"
set row [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] $inst}]]
foreach {west east} $row {
    set west [lindex $west 1]
    set east [lindex $east 1]
    foreach inst [list $west $east] {
        judge [expr {[[$inst getBBox] yMin] == [$core yMin]}] "[$inst getName] on the south edge of the core"
    }
    judge [expr {[$west getOrient] eq "R180" && [$east getOrient] eq "MX"}] \
        "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] face each other (R180, MX)"
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    judge [expr {$gap >= $::env(MACRO_GAP_MIN) && $gap <= $::env(MACRO_GAP_MAX)}] \
        [format "gap %.2f um between [$west getName] and [$east getName] within %s to %s um" \
            $gap $::env(MACRO_GAP_MIN) $::env(MACRO_GAP_MAX)]
}

# keep-outs: no cell inside a macro's halo
set halo_x [expr {round($::env(HALO_X) * $dbu)}]
set halo_y [expr {round($::env(HALO_Y) * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
judge [expr {[llength $intruders] == 0}] \
    "no cell within $::env(HALO_X) um (x) and $::env(HALO_Y) um (y) of a macro [lrange $intruders 0 4]"

# pins: signals on the port edge, the clock at its middle, supplies on the top layer
set edge $::env(PIN_EDGE)
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set stray {}
foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                if {$layer ne $::env(SUPPLY_PIN_LAYER)} {
                    lappend stray "[$bterm getName] on $layer"
                }
                continue
            }
            set side [expr {[$box yMax] == [$die yMax] ? "north" :
                            [$box yMin] == [$die yMin] ? "south" :
                            [$box xMin] == [$die xMin] ? "west" :
                            [$box xMax] == [$die xMax] ? "east" : "inside"}]
            if {$side ne $edge} {
                lappend stray "[$bterm getName] $side"
            }
            if {[$bterm getName] eq $::env(CLOCK_PORT)} {
                set off [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]]
                judge [expr {$off <= 2.0}] [format "clock pin %.2f um from the middle of the port edge" $off]
            }
        }
    }
}
judge [expr {[llength $stray] == 0}] \
    "every signal pin on the $edge edge, supply pins on $::env(SUPPLY_PIN_LAYER) [lrange $stray 0 4]"

# routing layers: the flow's limit, and nothing drawn above it
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
judge [expr {$::env(MAX_ROUTING_LAYER) eq $::env(TOP_LAYER)}] \
    "signal routing ends at $::env(MAX_ROUTING_LAYER), $::env(TOP_LAYER) expected"
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "pin [$bterm getName]"
            }
        }
    }
}
judge [expr {[llength $above] == 0}] "no wire or pin above $::env(TOP_LAYER) [lrange [lsort -unique $above] 0 4]"

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
