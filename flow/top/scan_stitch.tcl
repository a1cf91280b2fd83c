source $::env(PROJECT_ROOT)/flow/scan/scan_procs.tcl

# Each synchronizer's second stage, and the gates of its synchronous clear in between, are moved beside its
# first stage. That keeps the wire between the stages short, and lets the stitcher chain the first stage into
# the second within a hop. Global placement had put the two stages of the register port's core reset
# synchronizer 274 um apart, and repair then buffered the wire between them.
set block [ord::get_db_block]
set sync_first [scan::setting SCAN_SYNC_FIRST {*_sync.meta*}]

proc pull_behind {net x y depth} {
    set moved 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$term getMTerm] getName] eq "D"} {
                $inst setLocation $x $y
                incr moved
            }
        } elseif {$depth < 3 && ![[$inst getMaster] isBlock] && ![regexp {^(DFF|DLL|DHL|ICG)} $master]} {
            $inst setLocation $x $y
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr moved [pull_behind [$output getNet] $x $y [expr {$depth + 1}]]
                }
            }
        }
    }
    return $moved
}

set synchronizers 0
set paired 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![scan::matches [$inst getName] $sync_first]} {
        continue
    }
    lassign [$inst getLocation] x y
    incr paired [pull_behind [[$inst findITerm QN] getNet] [expr {$x + [[$inst getMaster] getWidth]}] $y 0]
    incr synchronizers
}
puts "scan_stitch.tcl: $paired cells behind $synchronizers synchronizer first stages moved beside them"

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
