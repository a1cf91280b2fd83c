# The top's chains are cut and ordered at global placement (scan_stitch.tcl), and legalization and repair
# then move their flops: on top-24a one flop moved 17 um, and a hop of 31.5 um at stitching became 46.5 um.
# Here the chains are traced again on the legal placement, and every hop over SCAN_HOP_LEGAL is mended by
# two-opt inside its stretch of one clock between lockup latches, and then by a flop lent from another stretch
# of that clock. A stretch keeps its first and last flop, so that the latches and the slice pins keep their
# neighbours; a synchronizer's first stage keeps its second behind it. The chain report is written again.
source $::env(PROJECT_ROOT)/flow/scan/scan_procs.tcl
source $::env(PROJECT_ROOT)/flow/scan/scan_order.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count [scan::setting SCAN_CHAINS 16]
set hop_limit [scan::setting SCAN_HOP_LIMIT 40]
set hop_legal [scan::setting SCAN_HOP_LEGAL [expr {0.9 * $hop_limit}]]
set sync_first [scan::setting SCAN_SYNC_FIRST {*_sync.meta*}]
set report_file [scan::setting SCAN_REPORT scan_chains.rpt]

proc hop_worst {units} {
    set worst 0
    for {set i 1} {$i < [llength $units]} {incr i} {
        set worst [expr {max($worst, [scan::distance [lindex $units [expr {$i - 1}]] [lindex $units $i]])}]
    }
    return $worst
}

# trace: each chain as a list of elements {kind object}, from the first flop to the slice's scan input
set traced {}
set entries {}
set before 0
for {set index 0} {$index < $chain_count} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL"} {
        error "place_scan.tcl: no port scan_in\[$index\]"
    }
    set net [$in_port getNet]
    set elements {}
    while 1 {
        set loads [lsearch -all -inline -not -index 0 [scan::shift_loads $net] port]
        if {[llength $loads] != 1} {
            error "place_scan.tcl: chain $index breaks after [expr {[llength $elements] ? [[lindex $elements end 1] getName] : [$in_port getName]}] ([llength $loads] scan loads)"
        }
        lassign [lindex $loads 0] kind object
        lappend elements [list $kind $object]
        if {$kind eq "block"} {
            break
        } elseif {$kind eq "flop"} {
            set net [[$object findITerm QN] getNet]
        } else {
            set net [[$object findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            error "place_scan.tcl: chain $index ends open at [$object getName]"
        }
    }
    if {[lindex $elements 0 0] ne "flop"} {
        error "place_scan.tcl: chain $index does not start on a flop"
    }
    dict set traced $index $elements
    dict set entries $index [[[lindex $elements 0 1] findITerm SI] getNet]
}

# stretches of flops between latches, as units {x y weight domain members...}
set stretches {}
set layout {}
dict for {index elements} $traced {
    set parts {}
    set units {}
    set count 0
    for {set i 0} {$i < [llength $elements]} {incr i} {
        lassign [lindex $elements $i] kind object
        if {$kind ne "flop"} {
            if {[llength $units] > 0} {
                set key "$index.$count"
                dict set stretches $key $units
                lappend parts [list stretch $key]
                incr count
                set units {}
            }
            lappend parts [list $kind $object]
            continue
        }
        set members [list $object]
        while {[scan::matches [[lindex $members end] getName] $sync_first] && $i + 1 < [llength $elements]
            && [lindex $elements [expr {$i + 1}] 0] eq "flop"} {
            incr i
            lappend members [lindex $elements $i 1]
        }
        set first [lindex $members 0]
        lappend units [list {*}[scan::center $first] [llength $members] [scan::clock_root [[$first findITerm CLK] getNet]] {*}$members]
    }
    if {[llength $units] > 0} {
        set key "$index.$count"
        dict set stretches $key $units
        lappend parts [list stretch $key]
    }
    dict set layout $index $parts
}
dict for {key units} $stretches {
    set before [expr {max($before, [hop_worst $units])}]
}

# mend
set mended {}
dict for {key units} $stretches {
    if {[llength $units] > 3 && [hop_worst $units] > $hop_legal * $dbu} {
        set units [scan::untangle $units [expr {$hop_legal * $dbu}]]
    }
    dict set mended $key $units
}
set mended [scan::lend $mended [expr {$hop_legal * $dbu}] 1]
set after 0
set changed 0
dict for {key units} $mended {
    set after [expr {max($after, [hop_worst $units])}]
    if {$units ne [dict get $stretches $key]} {
        incr changed
    }
}
puts [format "place_scan.tcl: longest hop inside a stretch %.1f um as placed, %.1f um mended, %d of %d stretches changed" \
    [expr {$before / $dbu}] [expr {$after / $dbu}] $changed [dict size $stretches]]

# stitch again, and the chain report
set old_nets {}
set chains {}
set summary {}
dict for {index parts} $layout {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set net [dict get $entries $index]
    set elements [list [list [$in_port getName] port {*}[scan::center $in_port]]]
    set domain ""
    foreach part $parts {
        lassign $part kind object
        if {$kind eq "stretch"} {
            foreach unit [dict get $mended $object] {
                foreach inst [lrange $unit 4 end] {
                    set shift_in [$inst findITerm SI]
                    if {[$shift_in getNet] ne $net} {
                        lappend old_nets [$shift_in getNet]
                        $shift_in disconnect
                        $shift_in connect $net
                    }
                    set net [scan::pin_net $block [$inst findITerm QN] [$inst getName]_scan]
                    set domain [scan::clock_root [[$inst findITerm CLK] getNet]]
                    lappend elements [list [$inst getName] flop {*}[scan::center $inst] $domain]
                }
            }
        } elseif {$kind eq "latch"} {
            set latch_in [$object findITerm D]
            if {[$latch_in getNet] ne $net} {
                lappend old_nets [$latch_in getNet]
                $latch_in disconnect
                $latch_in connect $net
            }
            set net [[$object findITerm Q] getNet]
            lappend elements [list [$object getName] latch {*}[scan::center $object] $domain]
        } else {
            if {[$object getNet] ne $net} {
                lappend old_nets [$object getNet]
                $object disconnect
                $object connect $net
            }
            set target [$object getInst]
            set pin_name [[$object getMTerm] getName]
            lassign [scan::center $object] pin_x pin_y
            lappend chains [list $index $pin_x $pin_y]
            lappend elements [list "[$target getName]/$pin_name" block $pin_x $pin_y]
            set out_port [$block findBTerm "scan_out\[$index\]"]
            lappend elements [list [$out_port getName] port {*}[scan::center $out_port]]
        }
    }
    dict set summary $index $elements
}
foreach old [lsort -unique $old_nets] {
    if {$old ne "NULL"} {
        scan::prune $old
    }
}
scan::write_report $block $chains $summary [llength $chains] $hop_limit $report_file "place_scan.tcl"
