# the final database's own gates: constraints, macros, supplies, routing, router DRC and slack

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints, whose warnings the log keeps
puts "sdc begin"
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "sdc end"
set_propagated_clock [all_clocks]

# unconstrained endpoints and other holes in the constraints
puts "setup begin"
check_setup -verbose
puts "setup end"

# macros: placed and fixed, inside the core, on the grid, never turned by 90 degrees, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    set origin [$inst getLocation]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        lappend faults "off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "turned [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    lappend macros $inst
    if {[llength $faults] > 0} {
        puts "illegal macro $name: [join $faults {, }]"
    }
}
puts "macros [llength $macros]"

# supplies: every power and ground pin of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 20} {
                puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "unconnected supply pins $unconnected"

# routing: every signal net with two or more pins has a wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 20} {
            puts "unrouted net [$net getName]"
        }
    }
}
puts "unrouted nets $unrouted"

# router DRC, as the last detailed route left its markers
set drc ""
foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
        set drc [$category getMarkerCount]
    }
}
if {$drc eq ""} {
    puts "router drc missing"
} else {
    puts "router drc $drc"
}

# slack on extracted wires, read from OpenROAD's extraction of the final DEF (scripts/extract_spef.tcl), as the
# sign-off timing's parasitics are made; the router's own extraction read the top's hold at -0.4 ps where the
# sign-off timing read +4.6 ps
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
puts [format "setup wns %.1f ps" [worst_slack -max -corner slow]]
puts [format "setup tns %.1f ps" [total_negative_slack -max -corner slow]]
puts [format "hold wns %.1f ps" [worst_slack -min -corner fast]]
puts [format "hold tns %.1f ps" [total_negative_slack -min -corner fast]]
puts "check_final end"
