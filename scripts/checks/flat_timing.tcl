set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set core_clock $::env(CLOCK)
file mkdir $out
set stem [file join $out ${mode}_$corner]

# one corner a session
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
set spef_top $::env(SPEF)
set spef_partition $::env(PARTITION_SPEF)
if {$spef_top ne ""} {
    read_spef $spef_top
    foreach instance $partitions {
        read_spef -path [get_full_name $instance] $spef_partition
    }
    set parasitics extracted
} else {
    set parasitics none
}

# A driver without parasitics counts only where its net reaches another pin, since unused outputs of adders
# and the like have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count kind]} {
        set section [expr {$kind eq "" ? "full" : "partial"}]
        if {$section eq "partial"} {
            set partial $count
        }
        continue
    }
    set name [string trim $line]
    if {$section ne "full" || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        # an input port counts where its net reaches a pin; unused input bits have no wire
        set port [get_ports -quiet $name]
        if {[llength $port] == 0} {
            incr unannotated
            continue
        }
        set net [get_nets -quiet -of_objects $port]
        if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > 0} {
            incr unannotated
        }
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr unannotated
    }
}

# The SDC's clock-path slew limits are caught on their way in, so that the limit is the one the SDC sets.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
        set clocks {}
        foreach object [lindex $args end] {
            if {[catch {get_name $object} name]} {
                set name [lmap clock [get_clocks -quiet $object] {get_name $clock}]
            }
            lappend clocks {*}$name
        }
        foreach clock $clocks {
            lappend clock_slew_limits $clock $value
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# slack
set summary [open $stem.summary w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "parasitics $parasitics"
puts $summary "unannotated_loaded_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"
puts $summary "partitions [llength $partitions]"
puts $summary [format "setup_wns_ps %.2f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.2f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.2f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.2f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $stem.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $stem.hold.txt
report_check_types -violators -max_slew -max_capacitance > $stem.electrical.txt

# paths that cross into or out of a slice copy, which no level sees alone
set boundary [get_pins -quiet [lmap instance $partitions {string cat [get_full_name $instance] /*}]]
foreach {delay name} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $name path crosses a slice boundary"
    }
    puts $summary [format "boundary_${name}_wns_ps %.2f" $worst]
    report_checks -through $boundary -path_delay $delay -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $stem.boundary_$name.txt
}

# registers at the slice ports and the spine registers across from them
set slice_side {}
set spine_side {}
proc register_of {object} {
    if {[catch {get_cells -of_objects $object} cell] || [llength $cell] == 0} {
        return ""
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    return ""
}
foreach instance $partitions {
    set name [get_full_name $instance]
    set inputs [get_pins $name/* -filter "direction == input"]
    set outputs [get_pins $name/* -filter "direction == output"]
    foreach {through inner} [list $inputs end $outputs start] {
        foreach path [find_timing_paths -through $through -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
            set start [register_of [get_property $path startpoint]]
            set end [register_of [get_property $path endpoint]]
            if {$start eq "" || $end eq ""} {
                continue
            }
            if {$inner eq "end"} {
                dict set slice_side $end 1
                dict set spine_side $start 1
            } else {
                dict set slice_side $start 1
                dict set spine_side $end 1
            }
        }
    }
}

# clock arrival at every sink of the core clock
set sinks [open $stem.sinks.tsv w]
puts $sinks "pin\towner\tkind\tport\tlate_ps\tearly_ps"
set count 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$core_clock ni $clocks} {
        continue
    }
    set full [get_full_name $pin]
    set owner top
    foreach instance $partitions {
        set prefix [get_full_name $instance]/
        if {[string first $prefix $full] == 0} {
            set owner [get_full_name $instance]
        }
    }
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        set kind macro
    } elseif {[string match DLL* $reference] || [string match DHL* $reference]} {
        set kind latch
    } else {
        set kind flop
    }
    set port none
    if {[dict exists $slice_side $full]} {
        set port slice
    } elseif {[dict exists $spine_side $full]} {
        set port spine
    }
    puts $sinks [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $full $owner $kind $port \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    incr count
}
close $sinks
puts $summary "sinks_$core_clock $count"

# slew at every pin of every clock network
set tree [open $stem.tree.tsv w]
puts $tree "pin\tclocks\tslew_ps"
set count 0
foreach pin [get_pins -hierarchical *] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        continue
    }
    puts $tree [format "%s\t%s\t%.2f" [get_full_name $pin] [join $clocks ,] [get_property $pin slew_max]]
    incr count
}
close $tree
puts $summary "tree_pins $count"
foreach {clock limit} $clock_slew_limits {
    puts $summary "clock_slew_limit_ps $clock $limit"
}
puts $summary "complete 1"
close $summary
