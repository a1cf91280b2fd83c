namespace eval scan {
    variable roots
    array set roots {}
}

proc scan::setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc scan::matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# clock port behind a net, through buffers, inverters and clock gates
proc scan::clock_root {net} {
    variable roots
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {[info exists roots($key)]} {
        return $roots($key)
    }
    set roots($key) ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set roots($key) [$bterm getName]
            return $roots($key)
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] == 1} {
            set roots($key) [scan::clock_root [[lindex $inputs 0] getNet]]
        }
        break
    }
    return $roots($key)
}

# net on a pin, made if the pin is open
proc scan::pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc scan::port_net {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# remove the cells that drove a net which lost its last load, back to the ties
proc scan::prune {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    set inputs {}
    foreach inst $drivers {
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$outputs == 0} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan::prune $input
    }
}

proc scan::center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest flops whose D is reached from a net through at most three gates, as a synchronous clear puts one
# between the stages of a synchronizer
proc scan::flops_behind {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0 && [llength $found] == 0} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                } elseif {$depth < 3 && ![$master isBlock] && ![regexp {^(DFF|DLL|DHL|ICG)} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $found]
}

# the latch is open while the clock of the flop before it is low, so it holds that flop's bit for half a cycle
# against the skew to the next clock or level
proc scan::lockup {block chain number source net} {
    set master [[$source getMaster] getName]
    set flavor [lindex [split $master _] end]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavor]
    if {$latch_master eq "NULL"} {
        error "scan_stitch.tcl: no DLLx1_ASAP7_75t_$flavor"
    }
    set name scan_lockup_${chain}_$number
    set latch [odb::dbInst_create $block $latch_master $name]
    [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    [$latch findITerm Q] connect $output
    set origin [$source getLocation]
    $latch setLocation [lindex $origin 0] [lindex $origin 1]
    if {[$source isPlaced]} {
        $latch setPlacementStatus PLACED
    }
    $latch setDoNotTouch 1
    return $latch
}
