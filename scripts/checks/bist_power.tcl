foreach library $::env(LIBS) {
    read_liberty $library
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TOP)

set partitions [get_cells -filter "ref_name == $::env(PARTITION)"]
if {[llength $partitions] == 0} {
    error "no instance of $::env(PARTITION) in $::env(TOP)"
}

# parasitics of the top, then of each slice copy
set parasitics none
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    foreach instance $partitions {
        read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
    }
    set parasitics extracted
}

set ::SIGNOFF_MODE $::env(MODE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# activity of the memory test window
read_saif -scope $::env(SCOPE) $::env(SAIF)
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "activity annotation not reported: $annotation"
}

# Each SRAM is counted at its one-access power on top of its Liberty power, as the sign-off power figure counts it.
set macro_extra {}
foreach {macro milliwatts} $::env(MACRO_MW) {
    dict set macro_extra $macro $milliwatts
}
proc extra_mw {cells} {
    global macro_extra
    set total 0.0
    foreach cell $cells {
        set reference [get_property $cell ref_name]
        if {[dict exists $macro_extra $reference]} {
            set total [expr {$total + [dict get $macro_extra $reference]}]
        }
    }
    return $total
}

set result [open $::env(OUT) w]
puts $result "parasitics $parasitics"
puts $result "annotated_pins $annotated"
puts $result "unannotated_pins $unannotated"
set design [sta::design_power]
set liberty_mw [expr {1000.0 * [lindex $design 3]}]
set all_cells [get_cells -hierarchical *]
set design_extra [extra_mw $all_cells]
puts $result [format "liberty_mw %.3f" $liberty_mw]
puts $result [format "macro_extra_mw %.3f" $design_extra]
puts $result [format "power_mw %.3f" [expr {$liberty_mw + $design_extra}]]
report_power > [file rootname $::env(OUT)].report.txt

# each slice copy, summed over its cells
foreach instance $partitions {
    set name [get_full_name $instance]
    set cells [get_cells $name/*]
    set watts 0.0
    foreach cell $cells {
        set watts [expr {$watts + [lindex [sta::instance_power $cell] 3]}]
    }
    puts $result [format "partition_mw %s %.3f" $name [expr {1000.0 * $watts + [extra_mw $cells]}]]
}
puts $result "complete 1"
close $result
