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

# a buffer between a scan port and the chain, placed at the port, since the ports were buffered before the
# chains existed. For an input the net behind the buffer is returned.
proc scan::port_buffer {block bterm} {
    set master [[ord::get_db] findMaster [scan::setting SCAN_PORT_BUFFER BUFx4_ASAP7_75t_R]]
    if {$master eq "NULL"} {
        error "scan_stitch.tcl: no [scan::setting SCAN_PORT_BUFFER BUFx4_ASAP7_75t_R] in the libraries"
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set outer [scan::port_net $block $bterm]
    set inner [odb::dbNet_create $block ${name}_buffered]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    }
    lassign [scan::center $bterm] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $inner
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
    return $latch
}

# chain report, with elements {name kind x y domain} from port to port
proc scan::write_report {block chains summary block_chains hop_limit report_file caller} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set stream [open $report_file w]
    puts $stream "design [$block getName]"
    puts $stream "hop_limit_um $hop_limit"
    set lengths {}
    set worst 0.0
    set total_latches 0
    foreach chain $chains {
        set index [lindex $chain 0]
        set elements [dict get $summary $index]
        set flops 0
        set latches 0
        set domains {}
        set longest 0.0
        set wire 0.0
        set inner [lrange $elements 1 end-1]
        if {$block_chains > 0} {
            set inner [lrange $elements 1 end-2]
        }
        for {set i 0} {$i < [llength $inner]} {incr i} {
            set element [lindex $inner $i]
            if {[lindex $element 1] eq "flop"} {
                incr flops
            } else {
                incr latches
            }
            if {[lsearch -exact $domains [lindex $element 4]] < 0} {
                lappend domains [lindex $element 4]
            }
            if {$i > 0} {
                set hop [expr {[scan::distance [lrange [lindex $inner [expr {$i - 1}]] 2 3] [lrange $element 2 3]] / $dbu}]
                set wire [expr {$wire + $hop}]
                set longest [expr {max($longest, $hop)}]
            }
        }
        set entry_hop [expr {[scan::distance [lrange [lindex $elements 0] 2 3] [lrange [lindex $inner 0] 2 3]] / $dbu}]
        set exit_element [expr {$block_chains > 0 ? "end-1" : "end"}]
        set exit_hop [expr {[scan::distance [lrange [lindex $inner end] 2 3] [lrange [lindex $elements $exit_element] 2 3]] / $dbu}]
        lappend lengths $flops
        set worst [expr {max($worst, $longest)}]
        incr total_latches $latches
        set line [format "chain %d in %s out %s length %d latches %d domains %s longest_hop_um %.2f wire_um %.1f entry_um %.2f exit_um %.2f" \
            $index [lindex $elements 0 0] [lindex $elements end 0] $flops $latches [join $domains ,] $longest $wire $entry_hop $exit_hop]
        if {$block_chains > 0} {
            append line " block [lindex $elements end-1 0]"
        }
        puts $stream $line
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest_chain [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest_chain - $shortest) / max(1, $shortest)}]
    puts $stream [format "total chains %d flops %d latches %d shortest %d longest %d spread_percent %.3f longest_hop_um %.2f" \
        [llength $lengths] [expr [join $lengths +]] $total_latches $shortest $longest_chain $spread $worst]
    foreach chain $chains {
        set index [lindex $chain 0]
        puts $stream "order $index"
        foreach element [dict get $summary $index] {
            puts $stream [format "  %s %s %.3f %.3f %s" [lindex $element 0] [lindex $element 1] \
                [expr {[lindex $element 2] / $dbu}] [expr {[lindex $element 3] / $dbu}] [lindex $element 4]]
        }
    }
    close $stream
    puts [format "%s: %d chains, %d to %d flops (%.2f%% apart), %d lockup latches, longest hop %.1f um, report in %s" \
        $caller [llength $lengths] $shortest $longest_chain $spread $total_latches $worst $report_file]
    if {$worst > $hop_limit} {
        puts "$caller: warning, a hop is longer than $hop_limit um"
    }
}

# scan inputs behind a net, through buffers and inverters: flops' SI, latches' D, output ports, and a hardened
# block's scan inputs
proc scan::shift_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}
