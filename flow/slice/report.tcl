define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(DB)

# behind a built tree the port budgets count from the mean clock arrival
if {[info exists ::env(TREE)] && [string is true -strict $::env(TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr {[info exists ::env(ROUTED)] && [string is true -strict $::env(ROUTED)]}]
set global [expr {[info exists ::env(GLOBAL)] && [string is true -strict $::env(GLOBAL)]}]
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$global} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set reports $::env(REPORTS)
file mkdir $reports

# timing at the slow corner, hold at both
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 100000 -slack_max 0 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts [format "wns %.1f ps" [worst_slack -max -corner slow]]
puts [format "tns %.1f ps" [total_negative_slack -max -corner slow]]
puts [format "hold %.1f ps at fast, %.1f ps at slow" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
report_checks -path_delay min -corner fast -group_path_count 100000 -slack_max 0 -format end -digits 1 > $reports/hold_ends.txt
if {[info exists ::clock_tree_built]} {
    report_clock_skew -setup -corner slow -digits 1 > $reports/clock_skew.txt
    report_clock_latency -corner slow -digits 1 > $reports/clock_latency.txt
    foreach corner {slow fast} {
        with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
        if {[regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $text -> least most skew]} {
            puts [format "clock at %s: insertion %s to %s ps, skew %s ps, mean register %.1f ps" $corner $least $most \
                $skew [mean_clock_arrival clk $corner]]
        }
    }
}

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
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} && ![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "area cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts [format "utilization %.1f%% (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# congestion from a global route
if {!$routed && !$global} {
    source [file join [file dirname [info script]] global_route.tcl]
    set_routing_layers -signal M2-M6 -clock M4-M6
    global_route -verbose -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/congestion.rpt
}
