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
source $::env(PROJECT_ROOT)/flow/scan/scan_stitch.tcl

# The stitcher leaves each lockup latch on the flop before it, which can stand far from the next scan cell
# or the slice's scan input. Each latch is moved halfway between the two, so that neither hop grows over the
# limit.
set moved 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    set load ""
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        if {[$term isInputSignal]} {
            set load $term
        }
    }
    if {$driver eq "NULL" || $load eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found_driver driver_x driver_y
    lassign [$load getAvgXY] found_load load_x load_y
    if {$found_driver && $found_load} {
        $inst setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
        incr moved
    }
}
puts "scan_stitch.tcl: $moved lockup latches moved halfway between their neighbours"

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
