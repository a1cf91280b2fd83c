set side $::env(SIDE)
set delay $::env(DELAY)
set derate_edge [expr {$delay eq "max" ? "late" : "early"}]
foreach library $::env(LIBS) {
    read_liberty $library
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TOP)

# The flat run has the netlists with their parasitics and the constraints that the model was written from. The
# model run has the model alone with the same clocks, and its clock tree is inside the model.
if {$side eq "flat"} {
    read_spef $::env(SPEF)
    set partitions [get_cells -filter "ref_name == $::env(PARTITION)"]
    if {[llength $partitions] == 0} {
        error "no instance of $::env(PARTITION) in $::env(TOP)"
    }
    foreach instance $partitions {
        read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
    }

    # netlist and SPEF must agree: a driver without parasitics counts where its net reaches another pin
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    set listing 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            set listing [expr {$partial eq ""}]
            continue
        }
        set pin [get_pins -quiet [string trim $line]]
        if {$listing && [llength $pin] > 0 && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
            incr unannotated
        }
    }
    if {$unannotated > 0} {
        error "$unannotated loaded drivers have no parasitics"
    }
    set ::SIGNOFF_MODE $::env(MODE)
    set ::env(SIGNOFF_MODE) $::env(MODE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set file [open $::env(CLOCKS) w]
    foreach clock [all_clocks] {
        puts $file [format "create_clock -name %s -period %.3f \[get_ports %s\]" [get_name $clock] \
            [get_property $clock period] [get_name [get_property $clock sources]]]
    }
    close $file
} else {
    source $::env(CLOCKS)
    set groups {}
    foreach clock [all_clocks] {
        lappend groups -group $clock
    }
    set_clock_groups -asynchronous {*}$groups
    set_propagated_clock [all_clocks]

    # The model's check arcs hold the constraints' derates, and its clock-to-output arcs do not. The chip must
    # time the tile with cell derates on the instance, so the model run applies the one of its side when DERATE
    # is given.
    if {[info exists ::env(DERATE)] && $::env(DERATE) ne ""} {
        set_timing_derate -$derate_edge -cell_delay $::env(DERATE) [get_cells u_model]
    }
}

# The uncertainty is left out on both sides, since the model may or may not hold it. Every sampled port is
# timed from or to its clock at the port with no budget outside, and the same slew and load on both sides.
# DELAY max gives setup and clock-to-output, min gives hold and the earliest output.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $::env(SLEW) [all_inputs]
set_load $::env(LOAD) [all_outputs]
set ports {}
set file [open $::env(SAMPLE)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name direction edge clock
    lappend ports $name $direction $edge $clock
    if {$direction eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
    } else {
        set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
    }
}
close $file

set out [open $::env(OUT) w]
if {$side eq "flat"} {
    foreach instance $partitions {
        set pin [get_pins [get_full_name $instance]/clk]
        puts $out [format "clock_pin %s late_ps %.1f early_ps %.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
foreach {name direction edge clock} $ports {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $name] -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        puts $out "port $name $direction $edge $clock none"
        continue
    }
    set path [lindex $paths 0]
    set register [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    puts $out [format "port %s %s %s %s %.2f %s" $name $direction $edge $clock [get_property $path slack] $register]
    if {$direction eq "input"} {
        report_checks -from [get_ports $name] -to [get_clocks $clock] -path_delay $delay -format full_clock_expanded \
            -digits 1 >> $::env(OUT).paths
    } else {
        report_checks -from [get_clocks $clock] -to [get_ports $name] -path_delay $delay -format full_clock_expanded \
            -digits 1 >> $::env(OUT).paths
    }
}
puts $out end
close $out
