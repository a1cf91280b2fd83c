# port budgets count from the built tree, so the constraints are read again before the macros are hung on it
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# macro clock pins onto the register tree
# Each macro gets a clock buffer of its own beside its clock pin, since the pin lies at the south edge, far
# from every leaf buffer of the tree. The buffer is fed from a tree net, grown from the macro's own clock net through buffers alone so that
# the phase is kept, such that the macro is clocked SLICE_MACRO_CLOCK_LEAD before the mean register arrival
# at the slow corner. Clocking the macros a little early gives their input pins hold margin, which their
# 50 ps hold time needs, and their read paths setup margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::slice_macro_clocks] || [llength $::slice_macro_clocks] == 0} {
    error "cts.tcl: no macro clock pins were taken off before the tree"
}

proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[tree_nets $output]
            }
        }
    }
    return $nets
}

proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts.tcl: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set buffer_master [[ord::get_db] findMaster $::env(SLICE_MACRO_CLOCK_BUFFER)]
set target [expr {[mean_clock_arrival clk slow] - $::env(SLICE_MACRO_CLOCK_LEAD)}]

# The feed is the tree net whose driver's arrival, plus the delay through the new buffer and the wire to it,
# comes nearest the aim, among drivers within SLICE_MACRO_FEED_DISTANCE of the pin. Farther feeds had
# 160 um of wire and a slew of 130 ps at the buffer. The delay is taken as SLICE_MACRO_CLOCK_BUFFER_DELAY and 0.2 ps a micron of wire at
# first, then as measured behind the last pick, with the wire's share moved to the new distance.
proc pick_feed {net_name pin_x pin_y aim delay} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost inf
    foreach net [tree_nets [[ord::get_db_block] findNet $net_name]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || [string match clkbuf_macro_* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $::env(SLICE_MACRO_FEED_DISTANCE)} {
                continue
            }
            set arrival [slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            set cost [expr {abs($arrival + $delay + 0.2 * $distance - $aim) + 0.05 * $distance}]
            if {$cost < $best_cost} {
                set best [list $net $arrival $distance]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "cts.tcl: no tree driver within $::env(SLICE_MACRO_FEED_DISTANCE) um of the macro clock pin at $pin_x $pin_y"
    }
    return $best
}

# The buffer sits on the supply strap nearest its pin. The rails in a macro gap are fed from the strap
# crossings inside it alone, and a buffer at the macro's edge, away from them, dropped 1.3% of the supply.
# Straps over a macro or its keep-out get no vias to the rails, so those are passed by.
set kept_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend kept_out [expr {[$box xMin] - 1.3 * $dbu}] [expr {[$box xMax] + 1.3 * $dbu}]
    }
}
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set free 1
        foreach {low high} $kept_out {
            if {$x > $low && $x < $high} {
                set free 0
            }
        }
        if {$free} {
            lappend straps $x
        }
    }
}

set buffers {}
set count 0
foreach {name net_name} $::slice_macro_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
    set output [odb::dbNet_create $block clknet_macro_$count]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set strap_x $pin_x
    foreach x $straps {
        if {abs($x - $pin_x) < abs($strap_x - $pin_x) || $strap_x == $pin_x} {
            set strap_x $x
        }
    }
    $buffer setLocation [expr {$strap_x - [$buffer_master getWidth] / 2}] [expr {$pin_y + 2 * $dbu}]
    $buffer setPlacementStatus PLACED

    # The pin faces the die's edge, a macro's height away from the registers, so a second buffer at the
    # macro's far edge takes the feed from a tree driver there and drives the wire across the macro alone.
    set macro_box [[$block findInst $name] getBBox]
    set rise [odb::dbInst_create $block $buffer_master clkbuf_macro_rise_$count]
    set rise_net [odb::dbNet_create $block clknet_macro_rise_$count]
    $rise_net setSigType CLOCK
    [$rise findITerm Y] connect $rise_net
    [$buffer findITerm A] connect $rise_net
    if {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set rise_y [expr {[$macro_box yMax] + 2 * $dbu}]
    } else {
        set rise_y [expr {[$macro_box yMin] - 2 * $dbu - [$buffer_master getHeight]}]
    }
    $rise setLocation [expr {$strap_x - [$buffer_master getWidth] / 2}] $rise_y
    $rise setPlacementStatus PLACED
    dict set buffers $name [list $rise $net_name $strap_x $rise_y $::env(SLICE_MACRO_CLOCK_BUFFER_DELAY)]
    incr count
}
for {set pass 1} {$pass <= 4} {incr pass} {
    dict for {name entry} $buffers {
        lassign $entry buffer net_name pin_x pin_y delay
        lassign [pick_feed $net_name $pin_x $pin_y $target $delay] feed arrival distance
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $feed
        dict set buffers $name [list $buffer $net_name $pin_x $pin_y $delay $arrival $distance]
        puts [format "cts.tcl: pass %d, %s fed from %s at %.1f ps, %.1f um away" $pass [$buffer getName] \
            [$feed getName] $arrival $distance]
    }
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    dict for {name entry} $buffers {
        lassign $entry buffer net_name pin_x pin_y delay arrival distance
        set clocked [slow_arrival [get_pins $name/clk]]
        set worst [expr {max($worst, abs($clocked - $target))}]
        dict set buffers $name [list $buffer $net_name $pin_x $pin_y [expr {$clocked - $arrival - 0.2 * $distance}]]
        puts [format "cts.tcl: pass %d, %s clocked at %.1f ps at the slow corner, aim %.1f ps" $pass $name $clocked $target]
    }
    if {$worst < 10.0} {
        break
    }
}

# The undivided tree nets near the macros' far edges arrive before the registers behind the clock gates, so
# a macro still clocked more than 10 ps before the aim gets delay buffers ahead of its own, one a round.
set delay_master [[ord::get_db] findMaster $::env(SLICE_MACRO_DELAY_BUFFER)]
set delays {}
for {set round 1} {$round <= 4} {incr round} {
    set added 0
    dict for {name entry} $buffers {
        if {[slow_arrival [get_pins $name/clk]] >= $target - 10.0} {
            continue
        }
        set macro_buffer [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
        set input [[$macro_buffer getInst] findITerm A]
        set net [$input getNet]
        set delay [odb::dbInst_create $block $delay_master clkbuf_macro_delay_$count]
        set delayed [odb::dbNet_create $block clknet_macro_delay_$count]
        $delayed setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        $input connect $delayed
        lassign [[$macro_buffer getInst] getLocation] buffer_x buffer_y
        $delay setLocation $buffer_x [expr {$buffer_y + [$delay_master getHeight]}]
        $delay setPlacementStatus PLACED
        dict set delays $name $delay
        incr added
        incr count
    }
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    # A macro that the delay buffer leaves more than 10 ps late takes the faster twin among
    # SLICE_MACRO_DELAY_CHOICES that brings it nearest the aim: the default buffer adds about 33 ps, twice
    # the shortfall that calls for it, and one build had two macros 17 ps late after it.
    dict for {name delay} $delays {
        set late [expr {[slow_arrival [get_pins $name/clk]] - $target}]
        if {$late <= 10.0} {
            continue
        }
        set best_master [$delay getMaster]
        set best_gap [expr {abs($late)}]
        foreach choice $::env(SLICE_MACRO_DELAY_CHOICES) {
            $delay swapMaster [[ord::get_db] findMaster $choice]
            estimate_parasitics -placement
            set gap [expr {abs([slow_arrival [get_pins $name/clk]] - $target)}]
            if {$gap < $best_gap} {
                set best_master [$delay getMaster]
                set best_gap $gap
            }
        }
        $delay swapMaster $best_master
        puts [format "cts.tcl: %s takes %s as its delay buffer, %.1f ps from the aim" [$delay getName] \
            [$best_master getName] $best_gap]
    }
    set delays {}
    detailed_placement
    estimate_parasitics -placement
}
dict for {name entry} $buffers {
    puts [format "cts.tcl: %s clocked at %.1f ps at the slow corner, aim %.1f ps" $name [slow_arrival [get_pins $name/clk]] $target]
}

# Tree buffers whose loads see more than SLICE_CLOCK_SLEW_AIM at the placement estimate are made larger,
# since the extracted wires read up to 17 ps slower than the estimate on the nets that fan out farthest.
set sizes [list BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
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
        if {$worst > $::env(SLICE_CLOCK_SLEW_AIM)} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
        }
    }
    puts "cts.tcl: round $round, $resized tree buffers made larger"
    if {$resized == 0} {
        break
    }
    detailed_placement
}

# scan chains in leaf order, with the chain report written again
source $::env(PROJECT_ROOT)/flow/scan/scan_reorder.tcl
detailed_placement

# setup repair against the tree
# Hold waits for the global routes, which put the tree's arrivals some 30 ps later than this estimate does,
# so that hold buffers go in once, where they are needed.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
