source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
    set period 5000
} else {
    set period 714
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, so their arcs take twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test controls
switch -- $mode {
    func -
    bist {
        # functional and memory test run with the scan muxes and reset bypass off
        # The BIST select comes from the March engine's register, so its multiplexers are timed both ways in each.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # the tester shifts with scan enabled and the resets bypassed
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # capture keeps the reset bypass but takes functional data
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # placement and repair see both scan and functional paths, so shift paths get their hold repair too
    }
    default {
        error "vmap_slice.sdc: unknown mode $mode"
    }
}

# port drivers and loads
set inputs [all_inputs -no_clocks]
set scan_out [get_ports scan_out*]
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend outputs $port
    }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# every port is registered at the top across the spine, which takes 60% of the cycle each way
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# The test controls only change at the 5 ns shift clock, so in flow mode they get the whole 714 ps period instead.
# That is still tighter than the shift mode's budget, and keeps placement from repairing 20,000 scan enables at speed.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
}

# scan chain ends
# Each chain leaves through a lockup latch that opens on the falling edge, so scan_out is timed against the
# falling edge, with the same share of the period outside.
set_output_delay {*}$outside -clock_fall -max [expr {0.60 * $period}] $scan_out
set_output_delay {*}$outside -clock_fall -min 0 $scan_out
if {$mode eq "flow"} {
    set_output_delay {*}$outside -clock_fall -max 0 $scan_out
}

# The tester samples scan_out only while it shifts, so setup to it is cut in the other modes. Hold stays timed.
if {$mode in {func capture bist}} {
    set_false_path -setup -to $scan_out
}
