set block [ord::get_db_block]

# SRAM clock pins on the nearest leaf of the register tree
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
    $term connect $best
    puts [format "cts.tcl: %s clocked from %s, %.1f um from its driver" $name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The platform prices clock wires at 51 ohm/um, where the trees are routed on M4 to M7 at 12 to 20.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
