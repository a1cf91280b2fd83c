foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set failures 0

proc report {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc box_of {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# slices: four copies, northern ones mirrored about x, southern ones as drawn
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vmap_slice"} {
        dict set slices [$inst getName] $inst
    }
}
report [expr {[dict size $slices] == 4}] "four vmap_slice instances ([dict keys $slices])"
set south_top $die_bottom
set north_bottom $die_top
set west_right $die_left
set east_left $die_right
set slice_left $die_right
set slice_right $die_left
set slice_bottom $die_top
set slice_top $die_bottom
dict for {name inst} $slices {
    if {![regexp {^u_slice([0-3])$} $name -> index]} {
        report 0 "slice instance name $name"
        continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    set north [expr {$index & 1}]
    set east [expr {($index & 2) >> 1}]
    set orient [$inst getOrient]
    set wanted [expr {$north ? "MX" : "R0"}]
    report [expr {$orient eq $wanted}] "$name is $orient, planned $wanted"
    set middle_x [expr {($x1 + $x2) / 2}]
    set middle_y [expr {($y1 + $y2) / 2}]
    report [expr {($middle_y > $die_top / 2) == $north && ($middle_x > $die_right / 2) == $east}] \
        "$name lies in its quadrant"
    if {$north} {
        set north_bottom [expr {min($north_bottom, $y1)}]
    } else {
        set south_top [expr {max($south_top, $y2)}]
    }
    if {$east} {
        set east_left [expr {min($east_left, $x1)}]
    } else {
        set west_right [expr {max($west_right, $x2)}]
    }
    set slice_left [expr {min($slice_left, $x1)}]
    set slice_right [expr {max($slice_right, $x2)}]
    set slice_bottom [expr {min($slice_bottom, $y1)}]
    set slice_top [expr {max($slice_top, $y2)}]
}

# channels at the die's edges and between the slices
set limit 12.0
foreach {name width} [list \
    west [expr {$slice_left - $die_left}] \
    east [expr {$die_right - $slice_right}] \
    middle [expr {$east_left - $west_right}] \
    south [expr {$slice_bottom - $die_bottom}] \
    north [expr {$die_top - $slice_top}]] {
    report [expr {$width >= 0 && $width <= $limit}] [format "%s channel %.2f um, at most %.0f" $name $width $limit]
}
set spine [expr {$north_bottom - $south_top}]
report [expr {$spine >= 60.0 && $spine <= 70.0}] [format "spine %.2f um high, planned 65.5" $spine]

# SRAMs: in the spine, never turned by 90 degrees, completion buffer at the west end
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {fakeram_256x64 fakeram7_64x256}} {
        lappend srams $inst
    }
}
report [expr {[llength $srams] == 6}] "six SRAMs in the top, [llength $srams] found"
set volume_left $die_right
set completion_left $die_right
set completion_right $die_left
foreach inst $srams {
    lassign [box_of $inst] x1 y1 x2 y2
    set name [$inst getName]
    report [expr {$y1 >= $south_top && $y2 <= $north_bottom}] "$name lies in the spine"
    report [expr {[$inst getOrient] in {R0 MY MX R180}}] "$name is [$inst getOrient], not turned"
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set completion_left [expr {min($completion_left, $x1)}]
        set completion_right [expr {max($completion_right, $x2)}]
    } else {
        set volume_left [expr {min($volume_left, $x1)}]
    }
}
report [expr {$completion_left - $die_left <= $limit}] \
    [format "completion buffer %.2f um from the west edge, at most %.0f" [expr {$completion_left - $die_left}] $limit]
report [expr {$completion_right <= $volume_left}] "completion buffer west of the volume table"
set volume_right $die_left
foreach inst $srams {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set volume_right [expr {max($volume_right, [lindex [box_of $inst] 2])}]
    }
}
report [expr {$die_right - $volume_right <= $limit}] \
    [format "volume table %.2f um from the east edge, at most %.0f" [expr {$die_right - $volume_right}] $limit]

# the completion pair's gap holds its read path
set file [open $::env(CONFIG)]
set settings [read $file]
close $file
set planned_gap 40.0
regexp -line {^export TOP_COMPLETION_GAP\s*\??=\s*(\S+)} $settings -> planned_gap
set completion [lsort -real -index 0 [lmap inst $srams {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    box_of $inst
}]]
set gap [expr {[llength $completion] == 2 ? [lindex $completion 1 0] - [lindex $completion 0 2] : 0.0}]
report [expr {$gap >= $planned_gap - 0.01}] [format "completion pair %.2f um apart, planned %.1f" $gap $planned_gap]

# pins on their planned sides, on routing layers up to M7
set sides {
    {req_* cpl_*} west
    {nf_* fill_* wb_*} north
    {reg_* tck tms tdi tdo trst_n scan_en scan_in* scan_out*} south
}
set top_layer [[[$block getTech] findLayer M7] getRoutingLevel]
set misplaced {}
set too_high {}
set outside_spine {}
set far_from_corner {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced $name
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
            lappend too_high $name
        }
    }
    lassign [box_of $term] x1 y1 x2 y2
    set side ""
    if {abs($x1 - $die_left) < 0.01} {
        set side west
    } elseif {abs($x2 - $die_right) < 0.01} {
        set side east
    } elseif {abs($y1 - $die_bottom) < 0.01} {
        set side south
    } elseif {abs($y2 - $die_top) < 0.01} {
        set side north
    }
    if {$name in {clk rst_n}} {
        if {$side ni {west south} || $x1 - $die_left > $limit || $y1 - $die_bottom > $limit} {
            lappend far_from_corner $name
        }
        continue
    }
    set planned ""
    foreach {patterns edge} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    if {$planned eq "" || $side ne $planned} {
        lappend misplaced "$name ($side)"
    }
    if {$planned eq "west" && ($y1 < $south_top || $y2 > $north_bottom)} {
        lappend outside_spine $name
    }
}
report [expr {[llength $misplaced] == 0}] "pins on their planned sides [lrange $misplaced 0 9]"
report [expr {[llength $far_from_corner] == 0}] "clk and rst_n at the southwest corner [lrange $far_from_corner 0 9]"
report [expr {[llength $outside_spine] == 0}] "west pins beside the spine [lrange $outside_spine 0 9]"
report [expr {[llength $too_high] == 0}] "pins on M7 or below [lrange $too_high 0 9]"

# wires: signals up to M7, the supply mesh on M8 and M9
set file [open $::env(DEF)]
set in_nets 0
set signal_high 0
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {\m(M8|M9)\M} $line]} {
        incr signal_high
    }
}
close $file
report [expr {$signal_high == 0}] "no signal wire above M7 ($signal_high lines)"
foreach supply {VDD VSS} {
    set layers {}
    set net [$block findNet $supply]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    dict set layers [[$shape getTechLayer] getName] 1
                }
            }
        }
    }
    report [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$supply mesh on M8 and M9"
}
set found [regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> layer]
report [expr {$found && $layer eq "M7"}] "flow routes up to [expr {$found ? $layer : {an unset layer}}], planned M7"

if {$failures > 0} {
    puts "check_top_floorplan: $failures failed"
    exit 1
}
puts "check_top_floorplan: all passed"
