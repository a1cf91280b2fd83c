# tiles that cannot reach their part's anchor in steps of the hop limit, as behind a row of macros, go to a
# part that they touch, and the same weight comes back from that part's border tiles
proc scan::mend {parts radius} {
    set size [expr {$radius / 4.0}]
    set tiles {}
    set index 0
    foreach part $parts {
        foreach unit [lindex $part 2] {
            dict lappend tiles "$index,[expr {int(floor([lindex $unit 0] / $size))}],[expr {int(floor([lindex $unit 1] / $size))}]" $unit
        }
        incr index
    }
    set owner {}
    set members {}
    set xs {}
    set ys {}
    set weights {}
    dict for {key units} $tiles {
        lappend owner [lindex [split $key ,] 0]
        lappend members $units
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach unit $units {
            set sum_x [expr {$sum_x + [lindex $unit 0]}]
            set sum_y [expr {$sum_y + [lindex $unit 1]}]
            incr weight [lindex $unit 2]
        }
        lappend xs [expr {$sum_x / [llength $units]}]
        lappend ys [expr {$sum_y / [llength $units]}]
        lappend weights $weight
    }
    set count [llength $owner]
    set original $owner

    # tiles each part reaches from its anchor
    set reached [lrepeat $count 0]
    for {set p 0} {$p < [llength $parts]} {incr p} {
        lassign [lindex $parts $p] anchor_x anchor_y
        set start -1
        set nearest inf
        for {set t 0} {$t < $count} {incr t} {
            if {[lindex $owner $t] != $p} {
                continue
            }
            set d [expr {abs([lindex $xs $t] - $anchor_x) + abs([lindex $ys $t] - $anchor_y)}]
            if {$d < $nearest} {
                set nearest $d
                set start $t
            }
        }
        if {$start < 0} {
            continue
        }
        lset reached $start 1
        set queue [list $start]
        while {[llength $queue] > 0} {
            set queue [lassign $queue t]
            for {set u 0} {$u < $count} {incr u} {
                if {[lindex $owner $u] == $p && ![lindex $reached $u]
                    && abs([lindex $xs $u] - [lindex $xs $t]) + abs([lindex $ys $u] - [lindex $ys $t]) <= $radius} {
                    lset reached $u 1
                    lappend queue $u
                }
            }
        }
    }

    # cut-off tiles to a part that reaches them
    set moved {}
    set changed 1
    while {$changed} {
        set changed 0
        for {set t 0} {$t < $count} {incr t} {
            if {[lindex $reached $t]} {
                continue
            }
            for {set u 0} {$u < $count} {incr u} {
                if {[lindex $reached $u] && [lindex $owner $u] != [lindex $owner $t]
                    && abs([lindex $xs $u] - [lindex $xs $t]) + abs([lindex $ys $u] - [lindex $ys $t]) <= $radius} {
                    dict incr moved "[lindex $owner $t],[lindex $owner $u]" [lindex $weights $t]
                    lset owner $t [lindex $owner $u]
                    lset reached $t 1
                    set changed 1
                    break
                }
            }
        }
    }

    # the same weight back across the border, from the tiles farthest from the taker's anchor
    dict for {pair weight} $moved {
        lassign [split $pair ,] giver taker
        lassign [lindex $parts $taker] anchor_x anchor_y
        set border {}
        for {set t 0} {$t < $count} {incr t} {
            if {[lindex $owner $t] != $taker || [lindex $original $t] != $taker} {
                continue
            }
            for {set u 0} {$u < $count} {incr u} {
                if {[lindex $owner $u] == $giver
                    && abs([lindex $xs $u] - [lindex $xs $t]) + abs([lindex $ys $u] - [lindex $ys $t]) <= $radius} {
                    lappend border [list [expr {abs([lindex $xs $t] - $anchor_x) + abs([lindex $ys $t] - $anchor_y)}] $t]
                    break
                }
            }
        }
        foreach entry [lsort -real -decreasing -index 0 $border] {
            if {$weight <= 0} {
                break
            }
            set t [lindex $entry 1]
            if {[lindex $weights $t] > $weight} {
                # split the last tile so that the weights come out even
                set keep {}
                set give {}
                foreach unit [lindex $members $t] {
                    if {$weight > 0} {
                        lappend give $unit
                        incr weight -[lindex $unit 2]
                    } else {
                        lappend keep $unit
                    }
                }
                lset members $t $keep
                lappend members $give
                lappend owner $giver
                lappend original $giver
                lappend xs [lindex $xs $t]
                lappend ys [lindex $ys $t]
                lappend weights 0
                break
            }
            lset owner $t $giver
            incr weight -[lindex $weights $t]
        }
    }

    set result {}
    for {set p 0} {$p < [llength $parts]} {incr p} {
        set units {}
        foreach t [lsearch -all -exact $owner $p] {
            lappend units {*}[lindex $members $t]
        }
        lappend result $units
    }
    return $result
}

proc scan::middle {chains} {
    set x 0.0
    set y 0.0
    foreach chain $chains {
        set x [expr {$x + [lindex $chain 1]}]
        set y [expr {$y + [lindex $chain 2]}]
    }
    return [list [expr {$x / [llength $chains]}] [expr {$y / [llength $chains]}]]
}

# units are {x y weight domain inst ...} and chains {index x y}
proc scan::partition {units chains radius} {
    if {[llength $chains] == 1} {
        return [dict create [lindex $chains 0 0] $units]
    }
    set total 0
    foreach unit $units {
        incr total [lindex $unit 2]
    }

    # spread of the anchors against the extent of the cells
    foreach axis {0 1} {
        set values {}
        foreach chain $chains {
            lappend values [lindex $chain [expr {$axis + 1}]]
        }
        set anchor_spread($axis) [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set values {}
        foreach unit $units {
            lappend values [lindex $unit $axis]
        }
        set extent($axis) [expr {max(1, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    set ratio_x [expr {double($anchor_spread(0)) / $extent(0)}]
    set ratio_y [expr {double($anchor_spread(1)) / $extent(1)}]

    # anchors far apart: cut across the axis on which they differ most, in proportion to the chains on each side
    if {max($ratio_x, $ratio_y) > 0.25} {
        set axis [expr {$ratio_x >= $ratio_y ? 0 : 1}]
        set chains [lsort -integer -index [expr {$axis + 1}] $chains]
        set half [expr {[llength $chains] / 2}]
        set target [expr {double($total) * $half / [llength $chains]}]
        set units [lsort -integer -index $axis $units]
        set sum 0
        set cut 0
        foreach unit $units {
            if {$sum + [lindex $unit 2] / 2.0 > $target} {
                break
            }
            incr sum [lindex $unit 2]
            incr cut
        }
        set low [lrange $chains 0 [expr {$half - 1}]]
        set high [lrange $chains $half end]
        lassign [scan::mend [list [list {*}[scan::middle $low] [lrange $units 0 [expr {$cut - 1}]]] \
            [list {*}[scan::middle $high] [lrange $units $cut end]]] $radius] low_units high_units
        return [dict merge [scan::partition $low_units $low $radius] [scan::partition $high_units $high $radius]]
    }

    # anchors together: sectors round them, in the order of the anchors across the direction to the cells
    set anchor_x 0.0
    set anchor_y 0.0
    foreach chain $chains {
        set anchor_x [expr {$anchor_x + [lindex $chain 1]}]
        set anchor_y [expr {$anchor_y + [lindex $chain 2]}]
    }
    set anchor_x [expr {$anchor_x / [llength $chains]}]
    set anchor_y [expr {$anchor_y / [llength $chains]}]
    set cell_x 0.0
    set cell_y 0.0
    foreach unit $units {
        set cell_x [expr {$cell_x + [lindex $unit 0]}]
        set cell_y [expr {$cell_y + [lindex $unit 1]}]
    }
    set dx [expr {$cell_x / max(1, [llength $units]) - $anchor_x}]
    set dy [expr {$cell_y / max(1, [llength $units]) - $anchor_y}]
    if {hypot($dx, $dy) == 0} {
        set dy -1.0
    }
    set ordered {}
    foreach chain $chains {
        lappend ordered [list [expr {-$dy * ([lindex $chain 1] - $anchor_x) + $dx * ([lindex $chain 2] - $anchor_y)}] $chain]
    }
    set chains {}
    foreach entry [lsort -real -index 0 $ordered] {
        lappend chains [lindex $entry 1]
    }
    set angled {}
    foreach unit $units {
        set vx [expr {[lindex $unit 0] - $anchor_x}]
        set vy [expr {[lindex $unit 1] - $anchor_y}]
        lappend angled [list [expr {atan2($dx * $vy - $dy * $vx, $dx * $vx + $dy * $vy)}] $unit]
    }
    set sectors {}
    set sum 0
    set index 0
    set members {}
    foreach entry [lsort -real -index 0 $angled] {
        set unit [lindex $entry 1]
        set target [expr {double($total) * ($index + 1) / [llength $chains]}]
        if {$index < [llength $chains] - 1 && $sum + [lindex $unit 2] / 2.0 > $target} {
            lappend sectors [list {*}[lrange [lindex $chains $index] 1 2] $members]
            set members {}
            incr index
        }
        lappend members $unit
        incr sum [lindex $unit 2]
    }
    lappend sectors [list {*}[lrange [lindex $chains $index] 1 2] $members]
    for {incr index} {$index < [llength $chains]} {incr index} {
        lappend sectors [list {*}[lrange [lindex $chains $index] 1 2] {}]
    }
    set result {}
    foreach chain $chains units [scan::mend $sectors $radius] {
        dict set result [lindex $chain 0] $units
    }
    return $result
}

# the tiles are joined by a minimum spanning tree from the anchor and listed with even depths before and odd
# depths after their subtrees, so consecutive tiles are at most three tree edges apart even where macros split
# the cells. a tile holds one clock domain, and an edge between domains costs the penalty to save latches.
proc scan::order {units anchor tile penalty} {
    set tiles {}
    foreach unit $units {
        dict lappend tiles "[expr {int(floor([lindex $unit 0] / $tile))}],[expr {int(floor([lindex $unit 1] / $tile))}],[lindex $unit 3]" $unit
    }
    set keys [dict keys $tiles]
    set count [llength $keys]
    set xs {}
    set ys {}
    set domains {}
    foreach key $keys {
        lappend domains [lindex [split $key ,] 2]
        set sum_x 0.0
        set sum_y 0.0
        set members [dict get $tiles $key]
        foreach unit $members {
            set sum_x [expr {$sum_x + [lindex $unit 0]}]
            set sum_y [expr {$sum_y + [lindex $unit 1]}]
        }
        lappend xs [expr {$sum_x / [llength $members]}]
        lappend ys [expr {$sum_y / [llength $members]}]
    }

    # spanning tree
    lassign $anchor anchor_x anchor_y
    set root 0
    set best_distance inf
    for {set k 0} {$k < $count} {incr k} {
        set d [expr {abs([lindex $xs $k] - $anchor_x) + abs([lindex $ys $k] - $anchor_y)}]
        if {$d < $best_distance} {
            set best_distance $d
            set root $k
        }
    }
    set reach [lrepeat $count inf]
    set parent [lrepeat $count -1]
    set open {}
    for {set k 0} {$k < $count} {incr k} {
        if {$k != $root} {
            lappend open $k
        }
    }
    set children [lrepeat $count {}]
    set last $root
    while {[llength $open] > 0} {
        set last_x [lindex $xs $last]
        set last_y [lindex $ys $last]
        set last_domain [lindex $domains $last]
        set pick -1
        set pick_distance inf
        set position 0
        set pick_position 0
        foreach k $open {
            set d [expr {abs([lindex $xs $k] - $last_x) + abs([lindex $ys $k] - $last_y)}]
            if {[lindex $domains $k] ne $last_domain} {
                set d [expr {$d + $penalty}]
            }
            if {$d < [lindex $reach $k]} {
                lset reach $k $d
                lset parent $k $last
            }
            if {[lindex $reach $k] < $pick_distance} {
                set pick_distance [lindex $reach $k]
                set pick $k
                set pick_position $position
            }
            incr position
        }
        set open [lreplace $open $pick_position $pick_position]
        set up [lindex $parent $pick]
        lset children $up [concat [lindex $children $up] $pick]
        set last $pick
    }

    # children in turn round their parent
    for {set k 0} {$k < $count} {incr k} {
        set around {}
        foreach child [lindex $children $k] {
            lappend around [list [expr {atan2([lindex $ys $child] - [lindex $ys $k], [lindex $xs $child] - [lindex $xs $k])}] $child]
        }
        set sorted {}
        foreach entry [lsort -real -index 0 $around] {
            lappend sorted [lindex $entry 1]
        }
        lset children $k $sorted
    }

    # tiles in list order
    set sequence {}
    set stack [list [list $root 0 0]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] node depth next
        set stack [lrange $stack 0 end-1]
        if {$next == 0 && $depth % 2 == 0} {
            lappend sequence $node
        }
        if {$next < [llength [lindex $children $node]]} {
            lappend stack [list $node $depth [expr {$next + 1}]]
            lappend stack [list [lindex $children $node $next] [expr {$depth + 1}] 0]
        } elseif {$depth % 2 == 1} {
            lappend sequence $node
        }
    }

    # cells of a tile along the way from the previous tile to the next
    set path {}
    set at_x $anchor_x
    set at_y $anchor_y
    for {set i 0} {$i < $count} {incr i} {
        set k [lindex $sequence $i]
        if {$i + 1 < $count} {
            set toward [lindex $sequence [expr {$i + 1}]]
            set dx [expr {[lindex $xs $toward] - $at_x}]
            set dy [expr {[lindex $ys $toward] - $at_y}]
        } else {
            set dx [expr {[lindex $xs $k] - $at_x}]
            set dy [expr {[lindex $ys $k] - $at_y}]
        }
        set projected {}
        foreach unit [dict get $tiles [lindex $keys $k]] {
            lappend projected [list [expr {$dx * [lindex $unit 0] + $dy * [lindex $unit 1]}] $unit]
        }
        foreach entry [lsort -real -index 0 $projected] {
            lappend path [lindex $entry 1]
        }
        set at_x [lindex $path end 0]
        set at_y [lindex $path end 1]
    }
    return $path
}

# a stretch between two hops over the limit moves, either way round, to where its new hops are shortest.
# the first unit stays, as it is the one next to the anchor.
proc scan::move {path first last} {
    set count [llength $path]
    set stretch [lrange $path $first $last]
    set rest [concat [lrange $path 0 [expr {$first - 1}]] [lrange $path [expr {$last + 1}] end]]
    set before 0
    if {$first > 0} {
        set before [scan::distance [lindex $path [expr {$first - 1}]] [lindex $path $first]]
    }
    set closing 0
    if {$last + 1 < $count} {
        set before [expr {max($before, [scan::distance [lindex $path $last] [lindex $path [expr {$last + 1}]]])}]
        set closing [scan::distance [lindex $path [expr {$first - 1}]] [lindex $path [expr {$last + 1}]]]
    }
    set head [lindex $stretch 0]
    set tail [lindex $stretch end]
    set best inf
    set best_place -1
    set best_reverse 0
    set rest_count [llength $rest]
    for {set p 0} {$p < $rest_count} {incr p} {
        set left [lindex $rest $p]
        if {$p + 1 < $rest_count} {
            set right [lindex $rest [expr {$p + 1}]]
            set forward [expr {max([scan::distance $left $head], [scan::distance $tail $right])}]
            set backward [expr {max([scan::distance $left $tail], [scan::distance $head $right])}]
        } else {
            set forward [scan::distance $left $head]
            set backward [scan::distance $left $tail]
        }
        if {$forward < $best} {
            set best $forward
            set best_place $p
            set best_reverse 0
        }
        if {$backward < $best} {
            set best $backward
            set best_place $p
            set best_reverse 1
        }
    }
    if {max($best, $closing) >= $before} {
        return ""
    }
    if {$best_reverse} {
        set stretch [lreverse $stretch]
    }
    return [concat [lrange $rest 0 $best_place] $stretch [lrange $rest [expr {$best_place + 1}] end]]
}

proc scan::repair {path limit} {
    set stuck {}
    for {set round 0} {$round < 400} {incr round} {
        set count [llength $path]
        set long {}
        for {set i 0} {$i + 1 < $count} {incr i} {
            if {[scan::distance [lindex $path $i] [lindex $path [expr {$i + 1}]]] > $limit} {
                lappend long $i
            }
        }
        set open {}
        foreach i $long {
            if {[lsearch -exact $stuck $i] < 0} {
                lappend open $i
            }
        }
        if {[llength $open] == 0} {
            break
        }
        set i [lindex $open 0]
        set position [lsearch -exact $long $i]
        set after_end [expr {$position + 1 < [llength $long] ? [lindex $long [expr {$position + 1}]] : $count - 1}]
        set before_start [expr {$position > 0 ? [lindex $long [expr {$position - 1}]] + 1 : 1}]
        set stretches [list [list [expr {$i + 1}] $after_end] [list $before_start $i]]
        if {$i - $before_start < $after_end - $i - 1} {
            set stretches [lreverse $stretches]
        }
        set done 0
        foreach stretch $stretches {
            lassign $stretch first last
            if {$first < 1 || $last < $first} {
                continue
            }
            set moved [scan::move $path $first $last]
            if {$moved ne ""} {
                set path $moved
                set stuck {}
                set done 1
                break
            }
        }
        if {!$done} {
            lappend stuck $i
        }
    }
    return $path
}

# Two-opt on the longest hop over the limit: reversing the stretch between it and another hop swaps both for
# two new ones, which is kept where the longer new hop is shorter than the long one. The first and the last
# unit stay where they are, as at a chain's feed and at the slice pin.
proc scan::untangle {path limit} {
    set count [llength $path]
    for {set round 0} {$round < 200} {incr round} {
        set worst 0
        set at -1
        for {set i 0} {$i + 1 < $count} {incr i} {
            set hop [scan::distance [lindex $path $i] [lindex $path [expr {$i + 1}]]]
            if {$hop > $worst} {
                set worst $hop
                set at $i
            }
        }
        if {$worst <= $limit} {
            break
        }
        set from [lindex $path $at]
        set to [lindex $path [expr {$at + 1}]]
        set best $worst
        set pick -1
        for {set j 0} {$j + 1 < $count} {incr j} {
            if {abs($j - $at) <= 1} {
                continue
            }
            set near [lindex $path $j]
            set far [lindex $path [expr {$j + 1}]]
            set longer [expr {max([scan::distance $from $near], [scan::distance $to $far])}]
            if {$longer < $best} {
                set best $longer
                set pick $j
            }
        }
        if {$pick < 0} {
            break
        }
        if {$pick > $at} {
            set first [expr {$at + 1}]
            set last $pick
        } else {
            set first [expr {$pick + 1}]
            set last $at
        }
        set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] \
            [lrange $path [expr {$last + 1}] end]]
    }
    return $path
}

# A hop over the limit that two-opt leaves lies between two groups of the chain's flops, as did one of 40.5 um
# after repair alone (top-23c), or runs out to a flop that legalization left among another chain's, as did
# two of 39 um on each side of one slice flop (slice-21). Such a hop either takes a flop of the same clock from
# another chain that lies between its ends, where the gap that the flop leaves stays within the limit, or
# gives one of its two flops to another chain, between the two neighbours there that are nearest to it, where
# the gap that it leaves is short. Whichever leaves the shorter longest hop is done. No chain gains or loses
# more than eight units, so the lengths stay within 2%. Both run at the limit and not at the aim, since at the
# aim they reordered most chains and the placement that followed missed setup by 16 ps (top-23d). With
# fixed_ends set, no path gives up its first unit either, as where a path is a stretch between two latches.
# A hop that neither can mend is left, and the next one is tried.
proc scan::lend {paths limit {fixed_ends 0}} {
    set indexes [dict keys $paths]
    set moved [dict create]
    foreach index $indexes {
        dict set moved $index 0
    }
    set stuck {}
    for {set round 0} {$round < 200} {incr round} {
        set worst $limit
        set at {}
        foreach index $indexes {
            set path [dict get $paths $index]
            for {set i 0} {$i + 1 < [llength $path]} {incr i} {
                set hop [scan::distance [lindex $path $i] [lindex $path [expr {$i + 1}]]]
                if {$hop > $worst && ![dict exists $stuck [lindex $path $i 4],[lindex $path [expr {$i + 1}] 4]]} {
                    set worst $hop
                    set at [list $index $i]
                }
            }
        }
        if {[llength $at] == 0} {
            break
        }
        lassign $at index i
        set path [dict get $paths $index]
        set from [lindex $path $i]
        set to [lindex $path [expr {$i + 1}]]
        set best $worst
        set pick {}

        # a flop lent from another chain
        if {[dict get $moved $index] < 8} {
            foreach other $indexes {
                if {$other == $index || [dict get $moved $other] <= -8} {
                    continue
                }
                set donor [dict get $paths $other]
                for {set k $fixed_ends} {$k + 1 < [llength $donor]} {incr k} {
                    set unit [lindex $donor $k]
                    if {[lindex $unit 3] ne [lindex $from 3] && [lindex $unit 3] ne [lindex $to 3]} {
                        continue
                    }
                    set longer [expr {max([scan::distance $from $unit], [scan::distance $unit $to])}]
                    if {$longer >= $best} {
                        continue
                    }
                    if {$k > 0 && [scan::distance [lindex $donor [expr {$k - 1}]] [lindex $donor [expr {$k + 1}]]] > $limit} {
                        continue
                    }
                    set best $longer
                    set pick [list lend $other $k]
                }
            }
        }

        # one of the hop's flops given to another chain; a chain's first and last unit stay
        if {[dict get $moved $index] > -8} {
            foreach p [list $i [expr {$i + 1}]] {
                if {$p < 1 || $p + 2 > [llength $path]} {
                    continue
                }
                set unit [lindex $path $p]
                set gap [scan::distance [lindex $path [expr {$p - 1}]] [lindex $path [expr {$p + 1}]]]
                if {$gap >= $best} {
                    continue
                }
                foreach other $indexes {
                    if {$other == $index || [dict get $moved $other] >= 8} {
                        continue
                    }
                    set taker [dict get $paths $other]
                    for {set j 0} {$j + 1 < [llength $taker]} {incr j} {
                        set left [lindex $taker $j]
                        set right [lindex $taker [expr {$j + 1}]]
                        if {[lindex $unit 3] ne [lindex $left 3] && [lindex $unit 3] ne [lindex $right 3]} {
                            continue
                        }
                        set longer [expr {max($gap, [scan::distance $left $unit], [scan::distance $unit $right])}]
                        if {$longer < $best} {
                            set best $longer
                            set pick [list give $p $other $j]
                        }
                    }
                }
            }
        }

        if {[llength $pick] == 0} {
            dict set stuck [lindex $from 4],[lindex $to 4] 1
            continue
        }
        if {[lindex $pick 0] eq "lend"} {
            lassign $pick kind other k
            set donor [dict get $paths $other]
            set unit [lindex $donor $k]
            dict set paths $other [lreplace $donor $k $k]
            dict set paths $index [linsert $path [expr {$i + 1}] $unit]
            dict incr moved $other -1
            dict incr moved $index
        } else {
            lassign $pick kind p other j
            set unit [lindex $path $p]
            dict set paths $index [lreplace $path $p $p]
            dict set paths $other [linsert [dict get $paths $other] [expr {$j + 1}] $unit]
            dict incr moved $index -1
            dict incr moved $other
        }
        set stuck {}
    }
    return $paths
}
