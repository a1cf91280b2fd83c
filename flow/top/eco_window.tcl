define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(DB)
# The extraction comes ahead of the constraints, whose port budgets take the register nearest the mean clock
# arrival as their reference when they are read: read before it, they took one 6 ps earlier than on the routed
# wires, and this round kept an edit at +5.8 ps of setup that the sign-off command read at -11.8 ps (top-27).
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ROUTED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The paths from the north inputs into their late-clocked registers have a window between setup at SS and hold at
# FF that the general repair cannot aim at: its hold repair stops where a buffer would cost setup on its own
# estimates, and its earlier hold buffers can leave a setup miss. Here each such endpoint is repaired alone on the
# routed layout's extraction, and every edit is kept only if both checks of its endpoint keep their margins.
# Setup keeps the larger one: with both corners in one session the budgets' reference is the register nearest
# the mean at both, where the sign-off command, one corner a run, takes the one nearest the slow corner's mean,
# and its timer read the north inputs 5 to 11 ps worse still on top-27 (nf_ready -> u_fetch_final out_valid at
# +4.9 ps here, -2.3 ps in the sign-off command); hold matched it within 0.1 ps.
set margin $::env(ECO_WINDOW_MARGIN)
set setup_margin $::env(ECO_WINDOW_SETUP_MARGIN)
set hold_cells $::env(ECO_WINDOW_BUFFERS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] port_buffers.tcl]

set port_buffers 0
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco_window: before, setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= $setup_margin && $hold >= $margin && [llength [unbuffered_ports]] == 0} {
    puts "eco_window: nothing to repair"
    write_db $::env(OUT)
    exit
}

# The round looks at paths from the data inputs alone. An endpoint whose worst path starts at a register was
# passed by before, although a path from an input to it missed: nf_ready -> u_fetch_final out_valid on top-27i.
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk reg_clk tck}} {
        lappend data_inputs $port
    }
}
proc endpoints {side limit} {
    set found {}
    foreach path [find_timing_paths -from $::data_inputs -path_delay $side -group_path_count 5000 -slack_max $limit] {
        set pin [get_property $path endpoint]
        dict set found [get_full_name $pin] $pin
    }
    return [dict values $found]
}

proc driver_of {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getName]
        }
    }
    return ""
}

# setup of the worst path from a data input to the pin, and the pin's hold
proc slacks {pin} {
    set path [lindex [find_timing_paths -from $::data_inputs -to $pin -path_delay max] 0]
    set setup [expr {$path eq "" ? [get_property $pin slack_max] : [get_property $path slack]}]
    list $setup [get_property $pin slack_min]
}

set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set before {}
foreach net [$block getNets] {
    set terms {}
    foreach term [$net getITerms] {
        lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set before [$net getName] [lsort $terms]
}
remove_fillers
global_route -start_incremental

# A port that meets logic directly gets its buffer back (port_buffers.tcl).
set port_buffers [llength [buffer_ports $::env(ECO_PORT_BUFFERS) eco_window]]

# setup misses: hold buffers come off the input path while the endpoint's hold keeps the margin
set removed 0
foreach pin [endpoints max $setup_margin] {
    set name [get_full_name $pin]
    set path [lindex [find_timing_paths -from $::data_inputs -path_delay max -to $pin] 0]
    set buffers {}
    foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set slash [string last / $pin_name]
        if {$slash < 0} {
            continue
        }
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL" && [string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
            && [[$inst findITerm A] getNet] ne "NULL" && [lsearch $buffers $inst] < 0} {
            lappend buffers $inst
        }
    }
    foreach inst $buffers {
        lassign [slacks $pin] setup hold
        if {$setup >= $setup_margin} {
            break
        }
        set buffer_name [$inst getName]
        set master [[$inst getMaster] getName]
        set input [[$inst findITerm A] getNet]
        set loads {}
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
            }
        }
        set location [$inst getLocation]
        remove_buffers [list $buffer_name]
        lassign [slacks $pin] new_setup new_hold
        if {$new_hold < 0 || ($new_hold < $margin && min($new_setup, $new_hold) <= min($setup, $hold))} {
            insert_buffer -buffer_cell $master -net [$input getName] -load_pins [get_pins $loads] \
                -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
                -buffer_name $buffer_name
            puts [format "eco_window: %s kept on %s, hold would be %.1f ps" $buffer_name $name $new_hold]
            break
        }
        incr removed
        puts [format "eco_window: %s off %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $buffer_name $name \
            $setup $new_setup $hold $new_hold]
    }
}

# setup misses that no hold buffer explains: the RVT cells of the input path take their SLVT twins, which keep
# footprint and pins, in path order, until the endpoint keeps the setup margin. A swap stays where setup gains,
# the endpoint's hold stays at or above the lower of the margin and what it was, and no hold anywhere goes below
# zero. On top-27f the general rounds left fill_data[170] at -3.8 ps on this timing (flat timing -9.6 ps)
# through three BUFx2 RVT buffers, which this round had no edit for.
proc is_dont_use {name} {
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# the next larger drive of a cell's function and flavour in the libraries, or nothing
proc next_drive {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base drive fast flavour]} {
        return ""
    }
    set size [string map {p .} $drive]
    set best ""
    set best_size 1e9
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$} $other_name -> other_base other_drive \
                    other_fast other_flavour] || $other_base ne $base || $other_flavour ne $flavour} {
                continue
            }
            set other_size [string map {p .} $other_drive]
            if {$other_size > $size && $other_size < $best_size && ![is_dont_use $other_name]} {
                set best $other_name
                set best_size $other_size
            }
        }
    }
    return $best
}
set resized {}
set faster 0
foreach pin [endpoints max $setup_margin] {
    set name [get_full_name $pin]
    lassign [slacks $pin] setup hold
    if {$setup >= $setup_margin} {
        continue
    }
    set cells {}
    set cells_all {}
    foreach point [get_property [lindex [find_timing_paths -from $::data_inputs -path_delay max -to $pin] 0] points] {
        set pin_name [get_full_name [get_property $point pin]]
        set slash [string last / $pin_name]
        if {$slash < 0} {
            continue
        }
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [lsearch $cells_all $inst] >= 0} {
            continue
        }
        lappend cells_all $inst
        if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_SL} other]
            && [[ord::get_db] findMaster $other] ne "NULL"} {
            lappend cells $inst
        }
    }
    foreach inst $cells {
        lassign [slacks $pin] setup hold
        if {$setup >= $setup_margin} {
            break
        }
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_SL} other
        replace_cell [get_cells [$inst getName]] $other
        lassign [slacks $pin] new_setup new_hold
        if {$new_setup <= $setup || $new_hold < min($margin, $hold) || [worst_slack -min] < 0} {
            replace_cell [get_cells [$inst getName]] $master
            continue
        }
        incr faster
        puts [format "eco_window: %s to %s on %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" [$inst getName] \
            $other $name $setup $new_setup $hold $new_hold]
    }

    # Then the path's gates take the next larger drive of their function and flavour, under the same rules. A
    # larger cell has its pins elsewhere, so its nets are routed again below. On top-27g nf_ready ->
    # u_fetch_final out_valid, all SLVT, read -0.9 ps in flat timing.
    foreach inst $cells_all {
        lassign [slacks $pin] setup hold
        if {$setup >= $setup_margin} {
            break
        }
        set master [[$inst getMaster] getName]
        set larger [next_drive $master]
        if {$larger eq ""} {
            continue
        }
        replace_cell [get_cells [$inst getName]] $larger
        lassign [slacks $pin] new_setup new_hold
        if {$new_setup <= $setup || $new_hold < min($margin, $hold) || [worst_slack -min] < 0} {
            replace_cell [get_cells [$inst getName]] $master
            continue
        }
        dict set resized [$inst getName] 1
        puts [format "eco_window: %s to %s on %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" [$inst getName] \
            $larger $name $setup $new_setup $hold $new_hold]
    }
}

# Setup misses that are left, at registers that the clock script already clocks behind a late buffer: the
# register moves to the latest of the clock script's late buffers within ECO_LATE_REACH um whose arrival keeps
# its clock pin under ECO_LATE_INSERTION, where its hold has the room. A move stays where setup gains, the
# register's hold keeps the margin, no hold anywhere goes below zero, and the paths that the register launches
# keep the setup margin or what they had. On top-27j nf_ready -> u_fetch_final out_valid, SLVT throughout and
# worse with any larger gate, read +4.9 ps here with 41 ps of hold; a buffer of its own (BUFx4, 35 ps) took its
# clock pin to 669 ps in flat timing, over the 650 ps insertion limit.
set late_nets {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_late_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend late_nets [list $inst $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
        }
    }
}
set later 0
set inserted 0
foreach pin [endpoints max $setup_margin] {
    lassign [slacks $pin] setup hold
    if {$setup >= $setup_margin || $hold < $margin + $::env(ECO_LATE_HOLD)} {
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        continue
    }
    set old_net [$clock_term getNet]
    set clock_driver ""
    foreach term [$old_net getITerms] {
        if {[$term isOutputSignal]} {
            set clock_driver [[$term getInst] getName]
        }
    }
    if {![string match clkbuf_late_* $clock_driver]} {
        continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    set driver_arrival [get_property [get_pins $clock_driver/Y] arrival_max_rise]
    lassign [$inst getLocation] x y
    set pick ""
    set pick_arrival $driver_arrival
    foreach entry $late_nets {
        lassign $entry buffer net buffer_arrival
        lassign [$buffer getLocation] bx by
        if {$net eq $old_net || (abs($bx - $x) + abs($by - $y)) > $::env(ECO_LATE_REACH) * [$block getDbUnitsPerMicron]} {
            continue
        }
        if {$buffer_arrival > $pick_arrival && $arrival + ($buffer_arrival - $driver_arrival) <= $::env(ECO_LATE_INSERTION)} {
            set pick $entry
            set pick_arrival $buffer_arrival
        }
    }
    if {$pick eq ""} {
        puts [format "eco_window: no later clock buffer for %s within reach" [get_full_name $pin]]
        continue
    }
    lassign $pick buffer new_net buffer_arrival
    set launch_paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max]
    set launch [expr {[llength $launch_paths] ? [get_property [lindex $launch_paths 0] slack] : 1e9}]
    $clock_term disconnect
    $clock_term connect $new_net
    set location [$inst getLocation]
    # The later clock takes hold from the shift path into the register, which gets delay on its scan input
    # while that hold is short of the margin.
    set shift_pin [get_pins -quiet [$inst getName]/SI]
    set shift_buffers {}
    if {[llength $shift_pin] == 1} {
        for {set k 0} {$k < 3 && [get_property $shift_pin slack_min] < $margin} {incr k} {
            insert_buffer -buffer_cell [lindex $hold_cells end] -load_pins $shift_pin -location \
                [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
                -buffer_name hold_window
            lappend shift_buffers [driver_of $shift_pin]
        }
    }
    lassign [slacks $pin] new_setup new_hold
    set launch_paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max]
    set new_launch [expr {[llength $launch_paths] ? [get_property [lindex $launch_paths 0] slack] : 1e9}]
    set new_arrival [get_property $clock_pin arrival_max_rise]
    set worst_hold [worst_slack -min]
    if {$new_setup <= $setup || $new_hold < $margin || $worst_hold < 0 || $new_launch < min($setup_margin, $launch)
        || $new_arrival > $::env(ECO_LATE_INSERTION)} {
        if {[llength $shift_buffers] > 0} {
            remove_buffers $shift_buffers
        }
        $clock_term disconnect
        $clock_term connect $old_net
        puts [format "eco_window: no later clock for %s on %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, launch %.1f -> %.1f ps, clock %.1f -> %.1f ps, worst hold %.1f ps" \
            [get_full_name $pin] [$buffer getName] $setup $new_setup $hold $new_hold $launch $new_launch $arrival $new_arrival $worst_hold]
        continue
    }
    incr later
    incr inserted [llength $shift_buffers]
    puts [format "eco_window: %s moved from %s to %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, launch %.1f -> %.1f ps, clock %.1f -> %.1f ps, %d hold buffers on its scan input" \
        [get_full_name $pin] $clock_driver [$buffer getName] $setup $new_setup $hold $new_hold $launch $new_launch $arrival $new_arrival [llength $shift_buffers]]
}

# hold misses: the least delay that clears the hold margin and keeps the setup margin, or failing that, both
# margins less the hold margin. A buffer first goes on the input of the register's driving gate that the hold
# path takes, which leaves the gate's other inputs as they were. Then the driving gate takes its RVT twin, and
# a buffer goes before the register, with and without it.
proc twin {inst} {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_R} other] && [[ord::get_db] findMaster $other] ne "NULL"} {
        return $other
    }
    return ""
}
set swapped 0
foreach pin [endpoints min $margin] {
    set name [get_full_name $pin]
    lassign [slacks $pin] setup hold
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach term [[$block findNet [get_full_name $net]] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    set original ""
    set slower ""
    if {$driver ne ""} {
        set original [[$driver getMaster] getName]
        set slower [twin $driver]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set location [$inst getLocation]
    set place [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    set points [get_property [lindex [find_timing_paths -from $::data_inputs -path_delay min -to $pin] 0] points]
    set branch [get_property [lindex $points end-2] pin]
    set tries {}
    if {![get_property $branch is_port] && [get_property $branch direction] eq "input"} {
        foreach cell $hold_cells {
            lappend tries [list "" $cell $branch]
        }
    }
    if {$slower ne ""} {
        lappend tries [list $slower "" $pin]
    }
    foreach cell $hold_cells {
        lappend tries [list "" $cell $pin]
        if {$slower ne ""} {
            lappend tries [list $slower $cell $pin]
        }
    }
    set fixed 0
    foreach need [list $margin 0] setup_need [list $setup_margin [expr {$setup_margin - $margin}]] try_list [list $tries $tries] {
    if {$fixed} {
        break
    }
    foreach try $try_list {
        lassign $try master cell load
        if {$master ne ""} {
            replace_cell [get_cells [$driver getName]] $master
        }
        if {$cell ne ""} {
            insert_buffer -buffer_cell $cell -load_pins $load -location $place -buffer_name hold_window
            set buffer [driver_of $load]
        }
        lassign [slacks $pin] new_setup new_hold
        if {$new_hold >= $need && $new_setup >= $setup_need} {
            puts [format "eco_window: %s%s%s before %s of %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
                [expr {$master ne "" ? "[$driver getName] to $master" : ""}] [expr {$master ne "" && $cell ne "" ? ", " : ""}] \
                [expr {$cell ne "" ? "$buffer $cell" : ""}] [get_full_name $load] $name $setup $new_setup $hold $new_hold]
            if {$cell ne ""} {
                incr inserted
            }
            if {$master ne ""} {
                incr swapped
            }
            set fixed 1
            break
        }
        if {$cell ne ""} {
            remove_buffers [list $buffer]
        }
        if {$master ne ""} {
            replace_cell [get_cells [$driver getName]] $original
        }
    }
    }
    if {!$fixed} {
        puts [format "eco_window: nothing fits %s, setup %.1f ps, hold %.1f ps" $name $setup $hold]
    }
}
puts "eco_window: $port_buffers port buffers, $removed hold buffers off, $faster cells to SLVT, [dict size $resized] cells larger, $later clocks later, $inserted buffers in, $swapped drivers to RVT"
detailed_placement

# nets whose pins changed or moved lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] || [dict exists $resized $name]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    set terms {}
    foreach term [$net getITerms] {
        lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [lsort $terms]} {
        dict set changed $name $net
    }
}
set rerouted 0
dict for {name net} $changed {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco_window: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT).drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(OUT)
