set block [ord::get_db_block]

# SRAM clock pins on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the nearest
# leaf buffer, so that it is clocked with that leaf's registers. Hung on the leaf net itself, two SRAMs and
# their wires took one leaf to 148 ps of slew at its 31 registers.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set registers 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net [$driver getAvgXY]
    }
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_BUFFER)]
if {$sram_buffer_master eq "NULL"} {
    error "cts.tcl: no cell $::env(TOP_SRAM_CLOCK_BUFFER)"
}
set count 0
foreach name $::sram_clock_pins {
    set term [[$block findInst $name] findITerm clk]
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach {net place} $leaves {
        lassign $place ok leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$ok && ($best eq "" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts.tcl: no register leaf for the clock of $name"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$count]
    set output [odb::dbNet_create $block clknet_sram_$count]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $feed
    $term connect $output
    set macro_box [[$block findInst $name] getBBox]
    set buffer_x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 2 * $dbu - [$sram_buffer_master getWidth] : [$macro_box xMax] + 2 * $dbu}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts.tcl: %s clocked by %s from %s, the feed of %s" $name [$buffer getName] [$feed getName] [$leaf_buffer getName]]
    incr count
}
detailed_placement

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The platform prices clock wires at 51 ohm/um, where the trees are routed on M4 to M7 at 12 to 20.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# registers that take the north inputs, one buffer later
# The north inputs cross a slice on M7 with no room for a repeater, and their budget counts from the mean
# clock arrival, while the tree clocked the registers that take them some 20 ps before it. A buffer on
# their own branch of each leaf moves them to about the mean, within the port skew that the budgets allow.
# Registers with more setup slack than TOP_LATE_SLACK stay, since their hold from the same inputs, such as
# wb_ready into wb_done, cannot take buffers without costing the other loads' setup.
set late_master [[ord::get_db] findMaster $::env(TOP_LATE_CLOCK_BUFFER)]
set late_ports [get_ports $::env(TOP_LATE_INPUTS)]
if {[llength $late_ports] == 0} {
    error "cts.tcl: no port matches $::env(TOP_LATE_INPUTS)"
}
set late_leaves {}
foreach pin [get_fanout -from $late_ports -endpoints_only -flat] {
    if {[get_property $pin slack_max] > $::env(TOP_LATE_SLACK)} {
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match DLL* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        continue
    }
    dict lappend late_leaves [[$clock_term getNet] getName] $clock_term
}
set count 0
set moved 0
dict for {leaf terms} $late_leaves {
    set terms [lsort -unique $terms]
    set buffer [odb::dbInst_create $block $late_master clkbuf_late_$count]
    set output [odb::dbNet_create $block clknet_late_$count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $leaf]
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach term $terms {
        $term disconnect
        $term connect $output
        lassign [$term getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
    $buffer setPlacementStatus PLACED
    incr moved [llength $terms]
    incr count
}
puts "cts.tcl: $moved registers behind the north inputs moved behind $count buffers"
detailed_placement
estimate_parasitics -placement

report_clock_latency
repair_timing_helper
detailed_placement
