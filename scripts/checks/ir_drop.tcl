source [file join [file dirname [info script]] layout.tcl]

foreach library $::env(LIBS) {
    read_liberty $library
}
set block [read_layout]
set out $::env(OUT)
file mkdir $out

set ::SIGNOFF_MODE $::env(MODE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set parasitics none
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics extracted
}

# activity of a bench window, or one toggle rate for every net
set annotated 0
set unannotated 0
if {$::env(SAIF) ne ""} {
    if {![file readable $::env(SAIF)]} {
        error "no activity file $::env(SAIF)"
    }
    read_saif -scope $::env(SCOPE) $::env(SAIF)
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        error "activity annotation not reported: $annotation"
    }
    set activity [file tail $::env(SAIF)]
} else {
    set_power_activity -global -activity $::env(ACTIVITY)
    set activity "uniform $::env(ACTIVITY)"
}

# The platform leaves M8 and M9 without resistance, so they take the values of the extraction rules.
foreach {layer resistance} $::env(LAYER_RESISTANCE) {
    set_layer_rc -layer $layer -resistance $resistance
}

# Each SRAM draws its one-access power on top of its Liberty power, as the sign-off power figure counts it.
set macro_extra {}
foreach {macro milliwatts} $::env(MACRO_MW) {
    dict set macro_extra $macro $milliwatts
}
set watts 0.0
set partitions {}
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {$reference eq $::env(PARTITION)} {
        set power [expr {$::env(PARTITION_MW) / 1000.0}]
        set_pdnsim_inst_power -inst $name -power $power
        lappend partitions $name
    } elseif {[dict exists $macro_extra $reference]} {
        set power [expr {[lindex [sta::instance_power $cell] 3] + [dict get $macro_extra $reference] / 1000.0}]
        set_pdnsim_inst_power -inst $name -power $power
    } else {
        set power [lindex [sta::instance_power $cell] 3]
    }
    set watts [expr {$watts + $power}]
}
if {[llength $partitions] == 0} {
    error "no instance of $::env(PARTITION) in [$block getName]"
}

set result [open $out/ir_drop.txt w]
puts $result "parasitics $parasitics"
puts $result "activity $activity"
puts $result "annotated_pins $annotated"
puts $result "unannotated_pins $unannotated"
puts $result [format "power_mw %.3f" [expr {1000.0 * $watts}]]
puts $result [format "partition_mw %.3f" $::env(PARTITION_MW)]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    puts $result [format "partition %s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# static drop of each rail from the bumps
foreach net {VDD VSS} {
    with_output_to_variable report {
        analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
            -enable_em -em_outfile $out/$net.current.csv
    }
    puts $report
    foreach {key pattern} {
        supply_v {Supply voltage\s*:\s*(\S+) V}
        worst_drop_v {Worstcase IR drop\s*:\s*(\S+) V}
        drop_pct {Percentage drop\s*:\s*(\S+) %}
        total_w {Total power\s*:\s*(\S+) W}
    } {
        if {![regexp $pattern $report -> value]} {
            error "$net: no [string map {_ { }} $key] in the report of the power grid analysis"
        }
        puts $result "$net $key $value"
    }
}
puts $result "complete 1"
close $result
