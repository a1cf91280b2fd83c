source [file join [file dirname [info script]] scan_procs.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count [scan::setting SCAN_CHAINS 4]
set hop_limit [scan::setting SCAN_HOP_LIMIT 40]
# Cells still move after the chains are made, in legalization and repair, so the order aims at a quarter less.
set hop_aim [scan::setting SCAN_HOP_AIM [expr {0.75 * $hop_limit}]]
# Hops over this are mended once the order is made, by two-opt and by a flop lent from another chain,
# leaving room for the moves of the steps that follow.
set hop_legal [scan::setting SCAN_HOP_LEGAL [expr {0.9 * $hop_limit}]]
set sync_first [scan::setting SCAN_SYNC_FIRST {*_sync.meta*}]
set report_file [scan::setting SCAN_REPORT scan_chains.rpt]

set summary {}
set chains {}
set paths {}
set traced {}
set reordered 0
for {set index 0} {$index < $chain_count} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL"} {
        error "scan_reorder.tcl: no port scan_in\[$index\]"
    }
    lappend chains [list $index {*}[scan::center $in_port]]

    # trace the chain as stitched
    set flops {}
    set latches {}
    set net [$in_port getNet]
    set out_port ""
    while {$out_port eq ""} {
        set loads [scan::shift_loads $net]
        set shift [lsearch -all -inline -not -index 0 $loads port]
        if {[llength $shift] > 1 || ([llength $shift] == 0 && [llength $loads] == 0)} {
            error "scan_reorder.tcl: chain $index breaks after [expr {[llength $flops] ? [[lindex $flops end] getName] : [$in_port getName]}]"
        }
        if {[llength $shift] == 0} {
            set out_port [lindex $loads 0 1]
            break
        }
        lassign [lindex $shift 0] kind inst
        if {$kind eq "flop"} {
            lappend flops $inst
            set net [scan::pin_net $block [$inst findITerm QN] [$inst getName]_scan]
        } else {
            lappend latches $inst
            set net [[$inst findITerm Q] getNet]
        }
    }
    # a chain that changes clock inside the level keeps its order, latches and all
    if {[llength $latches] != 1 || [llength $flops] == 0} {
        puts "scan_reorder.tcl: chain $index has [llength $latches] lockup latches and is left as it is"
        continue
    }
    set latch [lindex $latches 0]
    set entry_net [[[lindex $flops 0] findITerm SI] getNet]

    # units as at stitching, each synchronizer's first stage held to its second, and a leaf net as domain
    set on_chain {}
    foreach inst $flops {
        dict set on_chain $inst 1
    }
    set follower {}
    set followed {}
    foreach inst $flops {
        if {![scan::matches [$inst getName] $sync_first]} {
            continue
        }
        set at [scan::center $inst]
        set next ""
        foreach candidate [scan::flops_behind [[$inst findITerm QN] getNet]] {
            if {![dict exists $on_chain $candidate] || [dict exists $followed $candidate]} {
                continue
            }
            if {$next eq "" || [scan::distance $at [scan::center $candidate]] < [scan::distance $at [scan::center $next]]} {
                set next $candidate
            }
        }
        if {$next ne ""} {
            dict set follower $inst $next
            dict set followed $next 1
        }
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
        lappend units [list {*}[scan::center $inst] [llength $members] [[[$inst findITerm CLK] getNet] getName] {*}$members]
    }

    # order by place and leaf, and keep hops within the limit
    # After the tree, consecutive flops then share a clock leaf where they can, since a hop between leaves needs
    # hold buffers for the skew between them.
    set tile_setting [scan::setting SCAN_TILE ""]
    if {$tile_setting ne ""} {
        set tile [expr {$tile_setting * $dbu}]
    } else {
        set xs {}
        set ys {}
        foreach unit $units {
            lappend xs [lindex $unit 0]
            lappend ys [lindex $unit 1]
        }
        set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu)
            * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
        set tile [expr {min(8 * $dbu, max(2 * $dbu, sqrt(6.0 * $area / [llength $units])))}]
    }
    set path [scan::order $units [scan::center $in_port] $tile [expr {$hop_limit * $dbu / 2}]]
    set path [scan::repair $path [expr {$hop_aim * $dbu}]]
    dict set paths $index [scan::untangle $path [expr {$hop_legal * $dbu}]]
    dict set traced $index [list $in_port $out_port $latch $entry_net [llength $flops]]
}

# A hop that two-opt leaves takes a flop from another chain. Each chain keeps its first and last flop.
if {[dict size $paths] > 1} {
    set paths [scan::lend $paths [expr {$hop_legal * $dbu}] 1]
}

# stitch again
set old_nets {}
dict for {index path} $paths {
    lassign [dict get $traced $index] in_port out_port latch entry_net traced_count
    set net $entry_net
    set elements [list [list [$in_port getName] port {*}[scan::center $in_port]]]
    set leaves 0
    set count 0
    set previous_leaf ""
    foreach unit $path {
        foreach inst [lrange $unit 4 end] {
            incr count
            set shift_in [$inst findITerm SI]
            lappend old_nets [$shift_in getNet]
            $shift_in disconnect
            $shift_in connect $net
            set net [scan::pin_net $block [$inst findITerm QN] [$inst getName]_scan]
            set clock [[$inst findITerm CLK] getNet]
            if {$clock ne $previous_leaf} {
                incr leaves
                set previous_leaf $clock
            }
            lappend elements [list [$inst getName] flop {*}[scan::center $inst] [scan::clock_root $clock]]
            set last $inst
        }
    }

    # the lockup latch moves to the new last flop, on its clock
    set latch_in [$latch findITerm D]
    lappend old_nets [$latch_in getNet]
    $latch_in disconnect
    $latch_in connect $net
    set latch_clock [$latch findITerm CLK]
    $latch_clock disconnect
    $latch_clock connect [[$last findITerm CLK] getNet]
    set origin [$last getLocation]
    $latch setLocation [lindex $origin 0] [lindex $origin 1]
    $latch setPlacementStatus PLACED
    lappend elements [list [$latch getName] latch {*}[scan::center $last] [scan::clock_root [[$last findITerm CLK] getNet]]]
    lappend elements [list [$out_port getName] port {*}[scan::center $out_port]]
    dict set summary $index $elements
    incr reordered
    puts "scan_reorder.tcl: chain $index, $count flops ($traced_count as traced) over $leaves runs of one leaf"
}
foreach old [lsort -unique $old_nets] {
    if {$old ne "NULL"} {
        scan::prune $old
    }
}

if {$reordered == $chain_count} {
    scan::write_report $block $chains $summary 0 $hop_limit $report_file "scan_reorder.tcl"
} else {
    puts "scan_reorder.tcl: $reordered of $chain_count chains ordered again, the report is left as stitched"
}
