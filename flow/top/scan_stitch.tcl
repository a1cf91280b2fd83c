source $::env(PROJECT_ROOT)/flow/scan/scan_procs.tcl

# Each synchronizer's second stage, and the gates of its synchronous clear in between, are moved beside its
# first stage. That keeps the wire between the stages short, and lets the stitcher chain the first stage into
# the second within a hop. Global placement had put the two stages of the register port's core reset
# synchronizer 274 um apart.
set block [ord::get_db_block]
set sync_first [scan::setting SCAN_SYNC_FIRST {*_sync.meta*}]

# buffers that repair put right behind a first stage
proc sync_buffers {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[sync_buffers [$output getNet]]
            }
        }
    }
    return $found
}

# the second stage, found as the stitcher finds it, and the gates of the synchronous clear before it
proc sync_second {net} {
    set parent {}
    set nets [list $net]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        set seconds {}
        foreach current $nets {
            foreach term [$current getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set master [$inst getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$term getMTerm] getName] eq "D"} {
                        lappend seconds [list $inst $current]
                    }
                } elseif {$depth < 3 && ![$master isBlock] && ![regexp {^(DFF|DLL|DHL|ICG)} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            dict set parent [$output getNet] [list $inst $current]
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $seconds] > 0} {
            set cells {}
            foreach pair $seconds {
                lassign $pair inst at
                lappend cells $inst
                while {[dict exists $parent $at]} {
                    lassign [dict get $parent $at] gate at
                    lappend cells $gate
                }
            }
            return [lsort -unique $cells]
        }
        set nets [lsort -unique $next]
    }
    return {}
}

set buffers {}
set firsts {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [scan::matches [$inst getName] $sync_first]} {
        lappend firsts $inst
        lappend buffers {*}[sync_buffers [[$inst findITerm QN] getNet]]
    }
}

# Timing-driven placement may buffer the wire between two stages that it had put far apart. With the stages
# side by side those buffers only delay the second stage, and they would hide it from the stitcher.
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}
set moved 0
foreach inst $firsts {
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach cell [sync_second [[$inst findITerm QN] getNet]] {
        $cell setLocation $x $y
        incr moved
    }
}
puts "scan_stitch.tcl: [llength $buffers] buffers removed and $moved cells moved behind [llength $firsts] synchronizer first stages"

set tie [$block findNet [scan::setting SCAN_TIE scan_tie]]
if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
}

# The top cuts and orders its chains itself. The stitcher in flow/scan mends cut-off tiles after its cut,
# which moved flops between the chains of u_slice2 (464 to 932 a segment), and two of those segments ended
# 70 and 98 um from their slice pins.
source $::env(PROJECT_ROOT)/flow/scan/scan_order.tcl
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set hop_limit [scan::setting SCAN_HOP_LIMIT 40]
set hop_aim [scan::setting SCAN_HOP_AIM [expr {0.75 * $hop_limit}]]
set report_file [scan::setting SCAN_REPORT scan_chains.rpt]

# slice chains, four to a slice
set chains {}
set entry {}
set index 0
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices [list [$inst getName] $inst]
    }
}
foreach named [lsort -index 0 $slices] {
    set inst [lindex $named 1]
    for {set k 0} {[$inst findITerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
        dict set entry $index [list $inst $k]
        lappend chains [list $index {*}[scan::center [$inst findITerm "scan_in\[$k\]"]]]
        incr index
    }
}
if {[llength $chains] != [scan::setting SCAN_CHAINS 16]} {
    error "scan_stitch.tcl: [scan::setting SCAN_CHAINS 16] chains, but the slices take [llength $chains]"
}

# scan flops, each synchronizer's first stage with its second
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Global placement leaves some flops over the SRAMs, and legalization then moves them by up to
# 15 um, which the order cannot see. They are moved out past the nearest edge and its halo first.
set halo [expr {round(1.0 * $dbu)}]
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend outlines [$inst getBBox]
    }
}
set cleared 0
foreach inst $flops {
    lassign [scan::center $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $outlines {
        if {$x <= [$box xMin] - $halo || $x >= [$box xMax] + $halo || $y <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} {
            continue
        }
        set exits [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]] \
            [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] \
            [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]]]
        lassign [lindex [lsort -integer -index 0 $exits] 0] depth new_x new_y
        $inst setLocation $new_x $new_y
        incr cleared
        break
    }
}
puts "scan_stitch.tcl: $cleared flops moved off the macros"

set follower {}
set followed {}
foreach inst $flops {
    if {![scan::matches [$inst getName] $sync_first]} {
        continue
    }
    set at [scan::center $inst]
    set next ""
    foreach candidate [scan::flops_behind [[$inst findITerm QN] getNet]] {
        if {![dict exists $followed $candidate]
            && ($next eq "" || [scan::distance $at [scan::center $candidate]] < [scan::distance $at [scan::center $next]])} {
            set next $candidate
        }
    }
    if {$next eq ""} {
        set loads {}
        foreach term [[[$inst findITerm QN] getNet] getITerms] {
            lappend loads "[[$term getInst] getName] ([[[$term getInst] getMaster] getName]/[[$term getMTerm] getName])"
        }
        error "scan_stitch.tcl: no second stage behind [$inst getName], whose output drives: [join $loads {, }]"
    }
    dict set follower $inst $next
    dict set followed $next 1
}
set units {}
foreach inst $flops {
    if {[dict exists $followed $inst]} {
        continue
    }
    set members [list $inst]
    while {[dict exists $follower [lindex $members end]]} {
        lappend members [dict get $follower [lindex $members end]]
    }
    lappend units [list {*}[scan::center $inst] [llength $members] [scan::clock_root [[$inst findITerm CLK] getNet]] {*}$members]
}

proc weight {units} {
    set sum 0
    foreach unit $units {
        incr sum [lindex $unit 2]
    }
    return $sum
}

# The flops are cut in proportion to the chains across the axis on which the pins lie farthest apart, until
# the chains of a part share one slice's pins.
proc split_parts {units chains apart} {
    set count [llength $chains]
    foreach axis {0 1} {
        set pins [lmap chain $chains {lindex $chain [expr {$axis + 1}]}]
        set cells [lmap unit $units {lindex $unit $axis}]
        set spread($axis) [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
        set ratio($axis) [expr {double($spread($axis)) / max(1, [tcl::mathfunc::max {*}$cells] - [tcl::mathfunc::min {*}$cells])}]
    }
    if {max($spread(0), $spread(1)) <= $apart} {
        return [list [list $units $chains]]
    }
    set axis [expr {$ratio(0) >= $ratio(1) ? 0 : 1}]
    set chains [lsort -integer -index [expr {$axis + 1}] $chains]
    set half [expr {$count / 2}]
    set target [expr {double([weight $units]) * $half / $count}]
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
    return [concat [split_parts [lrange $units 0 [expr {$cut - 1}]] [lrange $chains 0 [expr {$half - 1}]] $apart] \
        [split_parts [lrange $units $cut end] [lrange $chains $half end] $apart]]
}

# Within a part the flops go by angle round a middle point just inside the spine from the pins, and the
# flops nearest that point are dealt out evenly first, so that every chain ends next to its pin. Sectors of
# equal weight alone leave the chains along the slice's edge with no flop near the pin.
proc deal {units chains middle_share near_share} {
    set total [weight $units]
    set count [llength $chains]

    # middle of the flops next to the pins
    set pin [lrange [lindex $chains 0] 1 2]
    set ranked [lmap entry [lsort -real -index 0 [lmap unit $units {list [scan::distance $pin $unit] $unit}]] {lindex $entry 1}]
    set middle_count [expr {max(1, int($middle_share * [llength $ranked]))}]
    set middle_x 0.0
    set middle_y 0.0
    foreach unit [lrange $ranked 0 [expr {$middle_count - 1}]] {
        set middle_x [expr {$middle_x + [lindex $unit 0] / double($middle_count)}]
        set middle_y [expr {$middle_y + [lindex $unit 1] / double($middle_count)}]
    }
    set middle [list $middle_x $middle_y]

    # angles from the slice's edge round the middle, near flops apart from far ones
    set base [expr {atan2([lindex $pin 1] - $middle_y, [lindex $pin 0] - $middle_x)}]
    set pi [expr {acos(-1)}]
    set turned {}
    foreach unit $units {
        set angle [expr {atan2([lindex $unit 1] - $middle_y, [lindex $unit 0] - $middle_x) - $base}]
        lappend turned [list [scan::distance $middle $unit] [expr {$angle < 0 ? $angle + 2 * $pi : $angle}] $unit]
    }
    set turned [lsort -real -index 0 $turned]
    set near_count [expr {int($near_share * [llength $turned])}]
    set near [lmap entry [lsort -real -index 1 [lrange $turned 0 [expr {$near_count - 1}]]] {lindex $entry 2}]
    set far [lmap entry [lsort -real -index 1 [lrange $turned $near_count end]] {lindex $entry 2}]

    set result {}
    set used 0
    set taken 0
    for {set j 0} {$j < $count} {incr j} {
        set members [lrange $near [expr {$near_count * $j / $count}] [expr {$near_count * ($j + 1) / $count - 1}]]
        set target [expr {double($total) * ($j + 1) / $count}]
        set sum [expr {$taken + [weight $members]}]
        while {$used < [llength $far] && ($j == $count - 1 || $sum + [lindex $far $used 2] / 2.0 <= $target)} {
            lappend members [lindex $far $used]
            incr sum [lindex $far $used 2]
            incr used
        }
        set taken $sum
        dict set result [lindex $chains $j 0] $members
    }
    return $result
}

# Tiles of one clock domain are joined by a spanning tree, whose edges between domains cost the penalty. The
# path runs from the tile nearest the chain's feed to the tile nearest its pin along the tree, and takes in
# the branches off each tile on the way, listed with even depths before and odd depths after their subtrees.
# Consecutive tiles are then at most three tree edges apart, as in scan::order.
proc chain_path {units start pin tile penalty} {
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
        set members [dict get $tiles $key]
        set sum_x 0.0
        set sum_y 0.0
        foreach unit $members {
            set sum_x [expr {$sum_x + [lindex $unit 0]}]
            set sum_y [expr {$sum_y + [lindex $unit 1]}]
        }
        lappend domains [lindex [split $key ,] 2]
        lappend xs [expr {$sum_x / [llength $members]}]
        lappend ys [expr {$sum_y / [llength $members]}]
    }
    set nearest {}
    foreach point [list $pin $start] {
        set best inf
        for {set k 0} {$k < $count} {incr k} {
            set d [expr {abs([lindex $xs $k] - [lindex $point 0]) + abs([lindex $ys $k] - [lindex $point 1])}]
            if {$d < $best} {
                set best $d
                set found $k
            }
        }
        lappend nearest $found
    }
    lassign $nearest root first

    # spanning tree from the pin's tile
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
        set pick -1
        set pick_distance inf
        set position 0
        foreach k $open {
            set d [expr {abs([lindex $xs $k] - [lindex $xs $last]) + abs([lindex $ys $k] - [lindex $ys $last])}]
            if {[lindex $domains $k] ne [lindex $domains $last]} {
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
        lset children [lindex $parent $pick] [concat [lindex $children [lindex $parent $pick]] $pick]
        set last $pick
    }
    for {set k 0} {$k < $count} {incr k} {
        set around {}
        foreach child [lindex $children $k] {
            lappend around [list [expr {atan2([lindex $ys $child] - [lindex $ys $k], [lindex $xs $child] - [lindex $xs $k])}] $child]
        }
        lset children $k [lmap entry [lsort -real -index 0 $around] {lindex $entry 1}]
    }

    # tiles from the feed's tile up the tree, each with its branches, the pin's tile last
    set way [list $first]
    while {[lindex $way end] != $root} {
        lappend way [lindex $parent [lindex $way end]]
    }
    set sequence {}
    set below -1
    foreach node $way {
        set early [expr {$node == $root ? 1 : 0}]
        set stack [list [list $node 0 0 [lsearch -all -inline -not -exact [lindex $children $node] $below]]]
        while {[llength $stack] > 0} {
            lassign [lindex $stack end] at depth next branches
            set stack [lrange $stack 0 end-1]
            if {$next == 0 && $depth % 2 == $early} {
                lappend sequence $at
            }
            if {$next < [llength $branches]} {
                set child [lindex $branches $next]
                lappend stack [list $at $depth [expr {$next + 1}] $branches]
                lappend stack [list $child [expr {$depth + 1}] 0 [lindex $children $child]]
            } elseif {$depth % 2 != $early} {
                lappend sequence $at
            }
        }
        set below $node
    }

    # cells of a tile along the way from the previous tile to the next
    set path {}
    lassign $start at_x at_y
    for {set i 0} {$i < $count} {incr i} {
        set k [lindex $sequence $i]
        set toward [lindex $sequence [expr {min($i + 1, $count - 1)}]]
        set dx [expr {$i + 1 < $count ? [lindex $xs $toward] - $at_x : [lindex $pin 0] - $at_x}]
        set dy [expr {$i + 1 < $count ? [lindex $ys $toward] - $at_y : [lindex $pin 1] - $at_y}]
        set projected [lmap unit [dict get $tiles [lindex $keys $k]] {list [expr {$dx * [lindex $unit 0] + $dy * [lindex $unit 1]}] $unit}]
        foreach entry [lsort -real -index 0 $projected] {
            lappend path [lindex $entry 1]
        }
        set at_x [lindex $path end 0]
        set at_y [lindex $path end 1]
    }
    return $path
}

# chains by place
set penalty [expr {$hop_limit * $dbu / 2}]
set orders {}
foreach part [split_parts $units $chains [expr {2 * $dbu}]] {
    lassign $part part_units part_chains

    # The best deal differs with the macros round the pins, so several are tried and the one whose longest
    # hop, the last one to the pin included, is shortest is kept. The middle comes from the nearest 2 to 12%
    # of the flops to the pins.
    set best inf
    foreach {middle_share near_share} {
        0.02 0.05 0.02 0.1 0.02 0.2 0.02 0.3 0.03 0.05 0.03 0.1 0.03 0.2 0.03 0.3
        0.06 0.05 0.06 0.1 0.06 0.2 0.06 0.3 0.12 0.05 0.12 0.1 0.12 0.2 0.12 0.3
    } {
        set groups [deal $part_units $part_chains $middle_share $near_share]
        set paths {}
        set longest 0
        foreach chain $part_chains {
            set index [lindex $chain 0]
            set members [dict get $groups $index]
            if {[llength $members] == 0} {
                set longest inf
                break
            }
            set xs [lmap unit $members {lindex $unit 0}]
            set ys [lmap unit $members {lindex $unit 1}]
            set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu)
                * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
            set tile [expr {min(8 * $dbu, max(2 * $dbu, sqrt(6.0 * $area / [llength $members])))}]
            set path [chain_path $members [scan::center [$block findBTerm "scan_in\[$index\]"]] [lrange $chain 1 2] $tile $penalty]
            # repair keeps the first flop in place, which must be the one at the pin
            set path [lreverse [scan::repair [lreverse $path] [expr {$hop_aim * $dbu}]]]
            dict set paths $index [scan::untangle $path [expr {$hop_limit * $dbu}]]
        }
        if {$longest == inf} {
            continue
        }
        set paths [scan::lend $paths [expr {$hop_limit * $dbu}]]
        foreach chain $part_chains {
            set path [dict get $paths [lindex $chain 0]]
            set longest [expr {max($longest, [scan::distance [lindex $path end] [lrange $chain 1 2]])}]
            for {set i 1} {$i < [llength $path]} {incr i} {
                set longest [expr {max($longest, [scan::distance [lindex $path [expr {$i - 1}]] [lindex $path $i]])}]
            }
        }
        if {$longest < $best} {
            set best $longest
            set kept $paths
        }
    }
    if {$best == inf} {
        error "scan_stitch.tcl: a chain of [join [lmap chain $part_chains {lindex $chain 0}] {, }] has no flops"
    }
    dict for {index path} $kept {
        set insts {}
        foreach unit $path {
            lappend insts {*}[lrange $unit 4 end]
        }
        dict set orders $index $insts
    }
}

# stitch
set summary {}
set latch_height [[[ord::get_db] findMaster DLLx1_ASAP7_75t_R] getHeight]
foreach chain $chains {
    set index [lindex $chain 0]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        error "scan_stitch.tcl: no port scan_in\[$index\]"
    }
    set net [scan::port_buffer $block $port]
    set elements [list [list [$port getName] port {*}[scan::center $port]]]
    set previous ""
    set latches 0
    foreach inst [dict get $orders $index] {
        set domain [scan::clock_root [[$inst findITerm CLK] getNet]]
        if {$previous ne "" && $domain ne $previous_domain} {
            # halfway between the two flops, where neither hop grows over the limit
            set latch [scan::lockup $block $index [incr latches] $previous $net]
            lassign [scan::center $previous] from_x from_y
            lassign [scan::center $inst] to_x to_y
            $latch setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
            set net [[$latch findITerm Q] getNet]
            lappend elements [list [$latch getName] latch {*}[scan::center $latch] $previous_domain]
        }
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $net
        set net [scan::pin_net $block [$inst findITerm QN] [$inst getName]_scan]
        lappend elements [list [$inst getName] flop {*}[scan::center $inst] $domain]
        set previous $inst
        set previous_domain $domain
    }

    # The latch into the slice is placed on the spine's edge at the slice's pin, so that the hop from the last
    # top flop is the only one across the gap. On that flop it would add the gap to the slice's first hop.
    lassign [dict get $entry $index] target k
    set pin [$target findITerm "scan_in\[$k\]"]
    set latch [scan::lockup $block $index [incr latches] $previous $net]
    lassign [scan::center $pin] pin_x pin_y
    set outline [$target getBBox]
    set latch_y [expr {$pin_y > ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] : [$outline yMin] - $latch_height}]
    $latch setLocation [expr {$pin_x - [[$latch getMaster] getWidth] / 2}] $latch_y
    set net [[$latch findITerm Q] getNet]
    lappend elements [list [$latch getName] latch {*}[scan::center $latch] $previous_domain]

    set old [$pin getNet]
    $pin disconnect
    scan::prune $old
    $pin connect $net
    lappend elements [list "[$target getName]/scan_in\[$k\]" block $pin_x $pin_y]
    set net [scan::pin_net $block [$target findITerm "scan_out\[$k\]"] "[$target getName]_scan_out_$k"]

    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} {
        error "scan_stitch.tcl: no port scan_out\[$index\]"
    }
    set old [$out_port getNet]
    if {$old ne $net} {
        if {$old ne "NULL"} {
            $out_port disconnect
            scan::prune $old
        }
        $out_port connect $net
    }
    scan::port_buffer $block $out_port
    lappend elements [list [$out_port getName] port {*}[scan::center $out_port]]
    dict set summary $index $elements
}
if {$tie ne "NULL"} {
    scan::prune $tie
}
scan::write_report $block $chains $summary [llength $chains] $hop_limit $report_file "scan_stitch.tcl"

# Tie cells that repair gave single shift inputs before the stitching now drive nothing, and go.
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output "NULL"
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set output [$term getNet]
        }
    }
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr ties
    }
}
puts "scan_stitch.tcl: $ties tie cells left without loads removed"

# The lockup latches now exist, so the constraints are read again for the exceptions that name them.
read_sdc $::env(TOP_SDC)
