source [file join [file dirname [info script]] scan_procs.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count [scan::setting SCAN_CHAINS 4]
set hop_limit [scan::setting SCAN_HOP_LIMIT 40]
# Cells still move after the chains are made, in legalization and repair, so the order aims at a quarter less.
set hop_aim [scan::setting SCAN_HOP_AIM [expr {0.75 * $hop_limit}]]
set sync_first [scan::setting SCAN_SYNC_FIRST {*_sync.meta*}]
set tie [$block findNet [scan::setting SCAN_TIE scan_tie]]
set report_file [scan::setting SCAN_REPORT scan_chains.rpt]

# hardened blocks that carry chains of their own
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend named [list [$inst getName] $inst]
    }
}
set blocks {}
foreach entry [lsort -index 0 $named] {
    set inst [lindex $entry 1]
    set count 0
    while {[$inst findITerm "scan_in\[$count\]"] ne "NULL"} {
        incr count
    }
    if {$count > 0} {
        lappend blocks $inst $count
    }
}
set block_chains 0
foreach {inst count} $blocks {
    incr block_chains $count
}
if {$block_chains > 0 && $block_chains != $chain_count} {
    error "scan_stitch.tcl: $chain_count chains, but the blocks take $block_chains"
}

# where each chain enters or leaves the level
set chains {}
set index 0
foreach {inst count} $blocks {
    for {set k 0} {$k < $count} {incr k} {
        set pin [$inst findITerm "scan_in\[$k\]"]
        dict set entry $index [list $inst $k]
        lappend chains [list $index {*}[scan::center $pin]]
        incr index
    }
}
if {$block_chains == 0} {
    for {set index 0} {$index < $chain_count} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL"} {
            error "scan_stitch.tcl: no port scan_in\[$index\]"
        }
        lappend chains [list $index {*}[scan::center $port]]
    }
}

# scan flops, each synchronizer's first stage tied to its second
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set follower {}
set followed {}
foreach inst $flops {
    if {![scan::matches [$inst getName] $sync_first]} {
        continue
    }
    # where the second stage has copies, the nearest free one follows
    set at [scan::center $inst]
    set next ""
    foreach candidate [scan::flops_behind [[$inst findITerm QN] getNet]] {
        if {[dict exists $followed $candidate]} {
            continue
        }
        if {$next eq "" || [scan::distance $at [scan::center $candidate]] < [scan::distance $at [scan::center $next]]} {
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

# chains by place
set groups [scan::partition $units $chains [expr {$hop_limit * $dbu}]]
set tile_setting [scan::setting SCAN_TILE ""]
set orders {}
foreach chain $chains {
    set index [lindex $chain 0]
    set members [dict get $groups $index]
    if {[llength $members] == 0} {
        error "scan_stitch.tcl: chain $index has no flops"
    }
    if {$tile_setting ne ""} {
        set tile [expr {$tile_setting * $dbu}]
    } else {
        set xs {}
        set ys {}
        foreach unit $members {
            lappend xs [lindex $unit 0]
            lappend ys [lindex $unit 1]
        }
        set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu)
            * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
        set tile [expr {min(8 * $dbu, max(2 * $dbu, sqrt(6.0 * $area / [llength $members])))}]
    }
    set path [scan::order $members [lrange $chain 1 2] $tile [expr {$hop_limit * $dbu / 2}]]
    set path [scan::repair $path [expr {$hop_aim * $dbu}]]
    # a chain into a block ends at the block's pin
    if {$block_chains > 0} {
        set path [lreverse $path]
    }
    set insts {}
    foreach unit $path {
        lappend insts {*}[lrange $unit 4 end]
    }
    dict set orders $index $insts
}

# stitch
set summary {}
foreach chain $chains {
    set index [lindex $chain 0]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        error "scan_stitch.tcl: no port scan_in\[$index\]"
    }
    set net [scan::port_buffer $block $port]
    set at [scan::center $port]
    set elements [list [list [$port getName] port {*}$at]]
    set previous ""
    set latches 0
    foreach inst [dict get $orders $index] {
        set domain [scan::clock_root [[$inst findITerm CLK] getNet]]
        if {$previous ne "" && $domain ne $previous_domain} {
            set latch [scan::lockup $block $index [incr latches] $previous $net]
            set net [[$latch findITerm Q] getNet]
            lappend elements [list [$latch getName] latch {*}[scan::center $previous] $previous_domain]
        }
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $net
        set net [scan::pin_net $block [$inst findITerm QN] [$inst getName]_scan]
        lappend elements [list [$inst getName] flop {*}[scan::center $inst] $domain]
        set previous $inst
        set previous_domain $domain
    }

    # every chain leaves the level through a lockup latch
    set latch [scan::lockup $block $index [incr latches] $previous $net]
    set net [[$latch findITerm Q] getNet]
    lappend elements [list [$latch getName] latch {*}[scan::center $previous] $previous_domain]

    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} {
        error "scan_stitch.tcl: no port scan_out\[$index\]"
    }
    if {$block_chains > 0} {
        lassign [dict get $entry $index] target k
        set pin [$target findITerm "scan_in\[$k\]"]
        set old [$pin getNet]
        $pin disconnect
        scan::prune $old
        $pin connect $net
        lappend elements [list "[$target getName]/scan_in\[$k\]" block {*}[scan::center $pin]]
        set net [scan::pin_net $block [$target findITerm "scan_out\[$k\]"] "[$target getName]_scan_out_$k"]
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

# the shift input tie goes once nothing reads it
if {$tie ne "NULL"} {
    scan::prune $tie
}

# report
scan::write_report $block $chains $summary $block_chains $hop_limit $report_file "scan_stitch.tcl"
