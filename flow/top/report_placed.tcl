define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(DB)

proc setting {name} {
    return [expr {[info exists ::env($name)] && [string is true -strict $::env($name)]}]
}

# behind a built tree the port budgets count from the mean clock arrival
if {[setting TREE]} {
    set ::clock_tree_built 1
}
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
if {[setting TREE]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS)
file mkdir $reports
if {[setting ROUTED]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $reports/parasitics.spef
    read_spef $reports/parasitics.spef
} else {
    if {[setting TREE]} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

# functional timing at the slow corner, hold at both
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 300 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts [format "wns %.1f ps" [worst_slack -max -corner slow]]
puts [format "tns %.1f ps" [total_negative_slack -max -corner slow]]
puts [format "hold %.1f ps at fast, %.1f ps at slow" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} && ![$master isFiller]
              && ![string match DECAP* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set die [$block getDieArea]
puts [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / max(1, $cells)}]]
puts [format "area cells %.0f um2, macros and slices %.0f um2, die %.0f um2" $cell_area $macro_area \
    [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]

# spine: the free area between the slices, less the SRAMs
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getName] eq "vmap_slice"} {
        if {[$box yMax] <= [$die yMax] / 2} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
set spine_height [expr {($spine_top - $spine_bottom) / double($dbu)}]
set spine_area [expr {[$die dx] / double($dbu) * $spine_height - $sram_area}]
puts [format "spine %.2f um high, utilization %.1f%% (cells over the spine less its SRAMs)" $spine_height \
    [expr {100 * $cell_area / $spine_area}]]

# clock: insertion at the slice clock pins and at the spine's registers, and skew among them
if {[setting TREE]} {
    report_clock_skew -setup -corner slow -digits 1 > $reports/clock_skew.txt
    report_clock_skew -setup -corner slow -digits 1 -include_internal_latency > $reports/clock_skew_slices.txt
    report_clock_latency -corner slow -digits 1 > $reports/clock_latency.txt
    report_clock_latency -corner slow -digits 1 -include_internal_latency > $reports/clock_latency_slices.txt
    set stream [open $reports/clock_arrivals.txt w]
    set spine {}
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend spine $arrival
        }
    }
    set slices {}
    foreach pin [get_pins u_slice*/clk] {
        set arrival [get_property $pin arrival_max_rise]
        lappend slices $arrival
        puts $stream [format "%s %.1f" [get_full_name $pin] $arrival]
    }
    set srams {}
    foreach pin [get_pins -hierarchical *u_macro/clk] {
        lappend srams [get_property $pin arrival_max_rise]
    }
    foreach {name values} [list spine $spine slices $slices srams $srams] {
        if {[llength $values] == 0} {
            continue
        }
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        set line [format "clock %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $name [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
        puts $stream $line
        puts $line
    }
    close $stream
}

# wires that cross each vertical cut of the spine, counted from the pins' extent, against the tracks that
# M4 and M6 give across its height. M2 is left to the cells.
set tracks [expr {int($spine_height / 0.048) + int($spine_height / 0.064)}]
set extents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set places {}
    foreach term [$net getITerms] {
        set found [$term getAvgXY]
        if {[lindex $found 0]} {
            lappend places [lindex $found 1]
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend places [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $places] > 1} {
        lappend extents [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]
    }
}
set cut_file [open $reports/spine_cuts.txt w]
puts $cut_file "cut_um nets tracks_m4_m6"
set busiest 0
for {set x 25} {$x < [$die dx] / double($dbu)} {incr x 25} {
    set at [expr {$x * $dbu}]
    set crossing 0
    foreach {low high} $extents {
        incr crossing [expr {$low < $at && $high >= $at}]
    }
    puts $cut_file "$x $crossing $tracks"
    set busiest [expr {max($busiest, $crossing)}]
}
close $cut_file
puts [format "spine busiest cut %d nets against %d tracks on M4 and M6" $busiest $tracks]

# congestion from a global route of the placed design, with the flow's own layer settings
if {![setting ROUTED] && ![setting SKIP_CONGESTION]} {
    source $::env(FASTROUTE_TCL)
    global_route -verbose -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/congestion.rpt
}
