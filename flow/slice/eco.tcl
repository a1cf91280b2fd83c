define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "eco.tcl: before, setup %.1f ps at slow, hold %.1f ps at fast and %.1f ps at slow" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# pins and places of every routed net, to find the nets that the repair touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_signature $net]
    }
}

# Clock slew is judged on CLOCK_SPEF, OpenROAD's extraction of the routed DEF with coupling, which is how the
# sign-off and flat timing of the tile get the slice's parasitics. The extraction above read 52.4 ps at the
# input of the clock buffer beside macro 0 of slice-21, fed across the macro, where flat timing read 61.9 ps.
read_spef -corner slow $::env(CLOCK_SPEF)
read_spef -corner fast $::env(CLOCK_SPEF)
proc worst_clock_slew {} {
    set worst 0.0
    set where ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
                if {[llength $pin] == 1 && [get_property $pin slew_max] > $worst} {
                    set worst [get_property $pin slew_max]
                    set where [get_full_name $pin]
                }
            }
        }
    }
    return [format "%.1f ps at %s" $worst $where]
}
puts "eco.tcl: before, worst clock slew [worst_clock_slew] on CLOCK_SPEF"

# clock buffers whose loads see more than ECO_CLOCK_SLEW there at the slow corner are made larger, as the
# specification holds every pin of the tree to 60 ps
set sizes [list BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
set resized 0
foreach round {1 2} {
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} {
            continue
        }
        set worst 0.0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
                if {[llength $pin] == 1} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
        }
        if {$worst > $::env(ECO_CLOCK_SLEW)} {
            puts [format "eco.tcl: %s made larger, %.1f ps at its loads" [$inst getName] $worst]
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
        }
    }
}
puts "eco.tcl: $resized clock buffers made larger"

# A clock gate whose gated net's loads see more than ECO_CLOCK_SLEW is made larger. One build had a gate
# (ICGx1) at 61.0 ps at the slow corner on the extracted wires. (Double width and spacing on the 216 um net
# of an x24 root at 63.0 ps took its loads to 96 ps after routing, and is not done.)
set gates [list ICGx1 ICGx2 ICGx3 ICGx4 ICGx5]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^(ICGx[0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
    }
    set worst 0.0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
            if {[llength $pin] == 1} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    set index [lsearch -exact $gates $size]
    if {$worst > $::env(ECO_CLOCK_SLEW) && $index >= 0 && $index < [llength $gates] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $gates [expr {$index + 1}]]$flavour]
        puts [format "eco.tcl: clock gate %s made larger, %.1f ps at its loads" [$inst getName] $worst]
    }
}

puts "eco.tcl: after resizing, worst clock slew [worst_clock_slew] on CLOCK_SPEF with the new drivers"

# hold repair on extracted parasitics, in rounds
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# The fillers go first so that new buffers can be legalized. Setup keeps its margin of 0, so hold takes no
# setup slack that the routed slice has not got. The wires of the touched nets then go, and the router lays
# them again. Larger gates move their registers' clocks, which the repair sees only
# on the new wires, so a second round follows while hold is short of its margin at either corner; one build
# went from 7.3 to 1.3 ps at the fast corner in the first round and back to 7.3 ps in the second.
proc route_touched {block before} {
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco.tcl: $touched nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
}
for {set round 1} {$round <= 2} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
    detailed_placement
    check_placement
    route_touched $block $before
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set hold_fast [worst_slack -min -corner fast]
    set hold_slow [worst_slack -min -corner slow]
    puts [format "eco.tcl: round %d, setup %.1f ps at slow, hold %.1f ps at fast and %.1f ps at slow" $round \
        [worst_slack -max -corner slow] $hold_fast $hold_slow]
    if {min($hold_fast, $hold_slow) >= $::env(ECO_HOLD_MARGIN)} {
        break
    }
    # the next round reroutes what it touches, counted from this round's result
    set before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_signature $net]
        }
    }
}
write_db $::env(OUT)
puts [format "eco.tcl: after, setup %.1f ps at slow, hold %.1f ps at fast and %.1f ps at slow" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
